set upf_file [lindex $argv 0]
set netlist_file [lindex $argv 1]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc finish {} {
    if {[llength $::failures]} {
        puts "RESULT FAIL upf: [llength $::failures] failures"
        exit 1
    }
    puts "RESULT PASS upf"
    exit 0
}

# Options of one UPF command as a dict, keyed without the dash.
proc options {arguments} {
    set found {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {![string match -* $word]} { error "unexpected word '$word'" }
        set key [string range $word 1 end]
        set next [lindex $arguments [expr {$index + 1}]]
        if {$index + 1 >= [llength $arguments] || [string match -* $next]} {
            dict set found $key 1
        } else {
            dict lappend found $key $next
            incr index
        }
    }
    return $found
}

# UPF
# The file is read by a child interpreter in which each UPF command only records its arguments, so
# a command that is not listed here stops the check.
set upf [dict create ports {} nets {} connections {} sets {} domains {} isolation {} cells {} states {}]
set reader [interp create -safe]
foreach command {
    upf_version create_supply_port create_supply_net connect_supply_net create_supply_set
    create_power_domain add_port_state create_pst add_pst_state set_isolation use_interface_cell
} {
    interp alias $reader $command {} record $command
}

proc record {command args} {
    global upf
    switch $command {
        create_supply_port { dict set upf ports [lindex $args 0] [options [lrange $args 1 end]] }
        create_supply_net { dict set upf nets [lindex $args 0] 1 }
        connect_supply_net {
            set options [options [lrange $args 1 end]]
            foreach port [concat {*}[dict get $options ports]] { dict set upf connections $port [lindex $args 0] }
        }
        create_supply_set {
            set functions {}
            foreach function [dict get [options [lrange $args 1 end]] function] {
                dict set functions [lindex $function 0] [lindex $function 1]
            }
            dict set upf sets [lindex $args 0] $functions
        }
        create_power_domain { dict set upf domains [lindex $args 0] [options [lrange $args 1 end]] }
        set_isolation { dict set upf isolation [lindex $args 0] [options [lrange $args 1 end]] }
        use_interface_cell {
            set options [options [lrange $args 1 end]]
            foreach strategy [concat {*}[dict get $options strategy]] {
                dict set upf cells $strategy [concat {*}[dict get $options lib_cells]]
            }
        }
        add_port_state { dict set upf states [lindex $args 0] 1 }
    }
}

set channel [open $upf_file r]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} error]} {
    puts "FAIL $upf_file: $error"
    finish
}

# NETLIST
# The netlist with supply pins, as the final stage writes it: one module, declarations, and
# instances with named connections.
proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} { set text [string range $text 1 end] }
    return [string trim $text]
}

set channel [open $netlist_file r]
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text

set module ""
set ports {}
set wires {}
set cells {}
set connections {}
set on_net {}
set assigns {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || $statement eq "endmodule"} continue
    if {[regexp {^module\s+(\S+)} $statement -> name]} {
        if {$module ne ""} { fail "$netlist_file holds more than one module"; break }
        set module $name
        continue
    }
    if {[regexp {^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> kind range high low name]} {
        set name [net_name $name]
        set bits [list $name]
        if {$range ne ""} {
            set bits {}
            for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits "$name\[$bit\]" }
        }
        foreach bit $bits { dict set wires $bit 1 }
        if {$kind ne "wire"} { dict set ports $name $kind }
        continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
        dict set assigns [net_name $target] [net_name $source]
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> cell instance body]} {
        fail "$netlist_file: statement not understood: [string range $statement 0 80]"
        continue
    }
    set instance [net_name $instance]
    dict set cells $instance $cell
    foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
        set value [string trim $value]
        if {[string index $value 0] eq "\{"} {
            set nets [lmap part [split [string range $value 1 end-1] ,] { net_name $part }]
        } elseif {[dict exists $ports [net_name $value]] && ![dict exists $wires [net_name $value]]} {
            set nets [lmap bit [dict keys $wires "[net_name $value]\\\[*"] { set bit }]
        } else {
            set nets [list [net_name $value]]
        }
        dict set connections $instance $pin $nets
        foreach net $nets { dict lappend on_net $net [list $instance $pin] }
    }
}
puts "netlist $module: [dict size $cells] instances, [dict size $wires] nets"

# SUPPLY PORTS AND NETS
dict for {port -} [dict get $upf ports] {
    if {![dict exists $ports $port]} { fail "supply port $port is not a port of $module" }
}
dict for {net -} [dict get $upf nets] {
    if {![dict exists $wires $net]} { fail "supply net $net is not in the netlist" }
}
set joined 0
dict for {port net} [dict get $upf connections] {
    if {![regexp {^(.*)/([^/]+)$} $port -> instance pin]} {
        if {$port ne $net && ![dict exists $ports $port]} { fail "supply port $port is not a port of $module" }
        continue
    }
    if {![dict exists $connections $instance $pin]} {
        fail "$instance/$pin, which the UPF joins to $net, is not in the netlist"
    } elseif {[dict get $connections $instance $pin] ne $net} {
        fail "$instance/$pin is on [dict get $connections $instance $pin], the UPF joins it to $net"
    } else {
        incr joined
    }
}
puts "supplies: [dict size [dict get $upf ports]] ports, [dict size [dict get $upf nets]] nets, $joined instance pins joined as the UPF says"

# POWER DOMAINS
# Every instance named by a domain is on that domain's supplies, and every other leaf cell is on
# the supplies of the domain that includes the scope.
proc supplies {set_name} {
    set functions [dict get $::upf sets $set_name]
    list [dict get $functions power] [dict get $functions ground]
}

set scope_domain ""
set domain_of {}
dict for {domain options} [dict get $upf domains] {
    set supply [lindex [concat {*}[dict get $options supply]] 1]
    if {![dict exists $upf sets $supply]} { fail "domain $domain: supply set '$supply' is not defined"; continue }
    if {[dict exists $options include_scope]} { set scope_domain $domain }
    if {![dict exists $options elements]} continue
    foreach element [concat {*}[dict get $options elements]] {
        if {![dict exists $cells $element]} { fail "domain $domain: instance $element is not in the netlist"; continue }
        dict set domain_of $element $domain
    }
}
if {$scope_domain eq ""} { fail "no domain includes the scope of $module" }

set counts {}
dict for {instance cell} $cells {
    set domain [expr {[dict exists $domain_of $instance] ? [dict get $domain_of $instance] : $scope_domain}]
    if {$domain eq ""} continue
    set supply [lindex [concat {*}[dict get $upf domains $domain supply]] 1]
    lassign [supplies $supply] power ground
    foreach {pin net} [list VDD $power VSS $ground] {
        if {![dict exists $connections $instance $pin]} {
            fail "$instance ($cell) has no $pin pin in the netlist"
        } elseif {[dict get $connections $instance $pin] ne $net} {
            fail "$instance ($cell) in $domain has $pin on [dict get $connections $instance $pin], not $net"
        }
    }
    dict incr counts $domain
}
dict for {domain count} $counts {
    set supply [lindex [concat {*}[dict get $upf domains $domain supply]] 1]
    puts "domain $domain: $count instances on [join [supplies $supply] { and }]"
}

# ISOLATION
# Each isolated output bit feeds only clamps of the strategy's cell. The clamp's other input reaches
# the isolation signal through buffers alone, and the clamp is on the isolation supply.
proc driver {net} {
    foreach entry [dict get $::on_net $net] {
        lassign $entry instance pin
        if {$pin in {Y Q QN}} { return $entry }
    }
    return {}
}

proc reaches {net signal} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $signal} { return 1 }
        if {[dict exists $::assigns $net]} {
            set net [dict get $::assigns $net]
            continue
        }
        if {![dict exists $::on_net $net]} { return 0 }
        lassign [driver $net] instance pin
        if {$instance eq "" || ![string match BUF* [dict get $::cells $instance]]} { return 0 }
        set net [lindex [dict get $::connections $instance A] 0]
    }
    return 0
}

dict for {strategy options} [dict get $upf isolation] {
    set signal [lindex [dict get $options isolation_signal] 0]
    set domain [lindex [dict get $options domain] 0]
    lassign [supplies [lindex [dict get $options isolation_supply] 0]] power ground
    if {![dict exists $upf cells $strategy]} { fail "$strategy: no use_interface_cell names its cell"; continue }
    set lib_cells [dict get $upf cells $strategy]
    if {![dict exists $wires $signal]} { fail "$strategy: isolation signal $signal is not in the netlist"; continue }
    set clamps 0
    set good 0
    set bits 0
    foreach element [concat {*}[dict get $options elements]] {
        if {![regexp {^(.*)/([^/]+)$} $element -> instance pin]} { fail "$strategy: $element is not a pin"; continue }
        if {![dict exists $domain_of $instance] || [dict get $domain_of $instance] ne $domain} {
            fail "$strategy: $instance is not in $domain"
        }
        if {![dict exists $connections $instance $pin]} { fail "$strategy: $element is not in the netlist"; continue }
        foreach net [dict get $connections $instance $pin] {
            incr bits
            set loads [lsearch -all -inline -not -index 0 [dict get $on_net $net] $instance]
            if {![llength $loads]} { fail "$strategy: $element bit $net drives nothing"; continue }
            foreach load $loads {
                lassign $load clamp clamp_pin
                set cell [dict get $cells $clamp]
                if {$cell ni $lib_cells} { fail "$strategy: $element bit $net feeds $clamp ($cell), no clamp cell"; continue }
                incr clamps
                set enable [expr {$clamp_pin eq "A" ? "B" : "A"}]
                if {![reaches [lindex [dict get $connections $clamp $enable] 0] $signal]} {
                    fail "$strategy: clamp $clamp does not take its enable from $signal"
                } elseif {[dict get $connections $clamp VDD] ne $power || [dict get $connections $clamp VSS] ne $ground} {
                    fail "$strategy: clamp $clamp is not on $power and $ground"
                } else {
                    incr good
                }
            }
        }
    }
    puts "isolation $strategy: $bits output bits, $clamps clamps ([join $lib_cells ,]), $good of them enabled by $signal and on $power"
}

finish
