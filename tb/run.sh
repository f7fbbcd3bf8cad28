#!/bin/sh
set -e
cd "$(dirname "$0")/.."

out=${TB_OUT:-build/tb}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p $out

# KIT CELLS
# The kit ships behavioural models for its regular-Vt cells only, so the low-Vt names that the
# RTL instantiates are mapped onto them here.
cat > $out/kit_cells.v <<'EOF'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module AND2x2_ASAP7_75t_L (Y, A, B);
  output Y;
  input A, B;
  AND2x2_ASAP7_75t_R u_cell (.Y(Y), .A(A), .B(B));
endmodule
EOF

# SOURCES
if [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl="$(find rtl -name '*.sv' | sort) rtl/sim/fakeregfile_128x64.v"
fi
# TB_TOP names another bench top of the same design, such as mcs_phase_tb. It builds in a folder
# of its own under $out, so both benches can share one TB_OUT.
top=${TB_TOP:-habanera_mcs_tb}
bench="tb/mcs_ref_pkg.sv tb/mcs_dram_checker.sv tb/mcs_hub_model.sv tb/mcs_l2_driver.sv tb/mcs_scoreboard.sv
  tb/mcs_apb_driver.sv tb/$top.sv"
obj=$out/obj
build_log=$out/build.log
if [ $top != habanera_mcs_tb ]; then
  obj=$out/obj_$top
  build_log=$out/build_$top.log
fi

# LOSSES=1 binds the lost-cycle probes into every channel. They read the partition's nets, so
# they stay out of the sign-off bench, which runs on netlists too. Give such a build its own
# TB_OUT, because the binary is rebuilt only when a source is newer.
if [ -n "$LOSSES" ]; then
  bench="$bench tb/mcs_loss_account.sv"
fi

# PROBE_EDIT names a sed script from tests/cases that breaks a copy of the probe in $out, to show
# that the probe's own checks stop the run.
if [ -n "$LOSSES" ] && [ -n "$PROBE_EDIT" ]; then
  mkdir -p $out/edit/tb
  sed -f $PROBE_EDIT tb/mcs_loss_account.sv > $out/edit/tb/probe.$$
  if cmp -s tb/mcs_loss_account.sv $out/edit/tb/probe.$$; then
    rm $out/edit/tb/probe.$$
    echo "$PROBE_EDIT changes nothing in tb/mcs_loss_account.sv"
    exit 1
  fi
  cmp -s $out/edit/tb/probe.$$ $out/edit/tb/mcs_loss_account.sv && rm $out/edit/tb/probe.$$ ||
    mv $out/edit/tb/probe.$$ $out/edit/tb/mcs_loss_account.sv
  bench=$(echo "$bench" | sed "s#tb/mcs_loss_account.sv#$out/edit/tb/mcs_loss_account.sv#")
fi

# BROKEN CASES
# RTL_EDIT names a sed script from tests/cases, which is applied to a copy of the RTL in $out. A
# copy is replaced only when its text changes, so that runs in parallel do not rebuild.
if [ -n "$RTL_EDIT" ]; then
  edited=""
  copy=""
  for file in $rtl; do
    mkdir -p $out/edit/$(dirname $file)
    sed -f $RTL_EDIT $file > $out/edit/$file.$$
    if cmp -s $out/edit/$file.$$ $out/edit/$file; then
      rm $out/edit/$file.$$
    else
      mv $out/edit/$file.$$ $out/edit/$file
    fi
    cmp -s $file $out/edit/$file || edited="$edited $file"
    copy="$copy $out/edit/$file"
  done
  if [ -z "$edited" ]; then
    echo "$RTL_EDIT changes no RTL file"
    exit 1
  fi
  echo "$RTL_EDIT changes$edited"
  rtl=$copy
fi

# BUILD
# TB_OPT sets the C++ optimization, for example -O0, which builds the bench about seven times
# faster and runs it about three times slower. Give such a build its own TB_OUT.
opt=${TB_OPT:--Os}
binary=$obj/V$top
if [ ! -x $binary ] || [ -n "$(find $rtl $bench -newer $binary)" ]; then
  verilator --binary --timing -j ${TB_JOBS:-3} --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module $top -Mdir $obj -MAKEFLAGS "OPT_FAST=$opt OPT_GLOBAL=$opt" \
    $rtl $out/kit_cells.v -v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    $bench > $build_log 2>&1 || { tail -n 40 $build_log; exit 1; }
fi

# RUNS
# PLUSARGS adds to every run, for example +seed=2 or +window=8000. TB_TIMEOUT stops a run after
# that many seconds, and its log then ends without a verdict.
# The sign-off runs come first. A test that is an open item in signoff/pending is marked so.
tests=${*:-workload latency phase lists refresh bankgroups power mclk_reset pclk_reset apb_cut regs ordering credits row_wait_zero
  starved_reads equal_watermarks credit_fault}
for test in $tests; do
  start=$(date +%s.%N)
  status=0
  timeout ${TB_TIMEOUT:-0} $binary +test=$test $PLUSARGS +period_ns=1.1428 > $out/$test.log 2>&1 || status=$?
  if [ $status -eq 124 ]; then
    echo "TIMEOUT after $TB_TIMEOUT s" >> $out/$test.log
  fi
  end=$(date +%s.%N)
  verdict=$(grep -v '^- ' $out/$test.log | tail -n 1)
  open=$(grep -q "^bench_$test " signoff/pending && echo "(open item)" || true)
  printf '%-14s %-12s %6.2f s  %s%s\n' $test "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep -h '^FIGURE' $out/$test.log | tr '\n' ' ')" "$open"
done
