#!/usr/bin/env bash
# Usage: scripts/formal/run.sh [reset_pick] [timers]
# RTL_EDIT names a sed script from tests/cases that is applied to a copy of the partition RTL, and
# SBY_EDIT one that is applied to a copy of timers.sby.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${FORMAL_OUT:-build/formal}
checks=${*:-reset_pick timers}
failed=0

# SOURCES
rtl="rtl/lib/mcs_clock_gate.sv rtl/lib/mcs_sram_2p_128x64.sv $(ls rtl/channel/*.sv)"
if [ -n "${RTL_EDIT:-}" ]; then
  out=${out}_$(basename "$RTL_EDIT" .sed)
  mkdir -p $out
  copy=""
  edited=""
  for file in $rtl; do
    mkdir -p $out/edit/$(dirname $file)
    sed -f "$RTL_EDIT" $file > $out/edit/$file
    cmp -s $file $out/edit/$file || edited="$edited $file"
    copy="$copy $out/edit/$file"
  done
  if [ -z "$edited" ]; then
    echo "formal FAIL: $RTL_EDIT changes no RTL file"
    exit 1
  fi
  echo "$RTL_EDIT changes$edited"
  rtl=$copy
fi

if [ -n "${SBY_EDIT:-}" ]; then
  out=${out}_$(basename "$SBY_EDIT" .sed)
fi
mkdir -p $out

# KIT CELLS AND MACRO
# Both stay empty boxes, and the proof deletes them, so that the clock gate outputs and the
# SRAM read data are free in every cycle.
cat > $out/boxes.v <<'CELLS'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule
module fakeregfile_128x64 (input rclk, input wclk, input ren_in, input wen_in, input [6:0] raddr_in,
  input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in, output [63:0] rdata_out);
endmodule
CELLS

# RESET AND COLUMN PICK
if [[ " $checks " == *" reset_pick "* ]]; then
  status=0
  RTL_FILES="$rtl" BOXES=$out/boxes.v yosys -c scripts/formal/reset_pick.tcl > $out/reset_pick.log 2>&1 || status=$?
  grep -E "^Solving|SAT proof finished|^ERROR" $out/reset_pick.log
  if [ $status -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS" $out/reset_pick.log; then
    echo "formal PASS: reset_pick ($out/reset_pick.log)"
  else
    echo "formal FAIL: reset_pick ($out/reset_pick.log)"
    failed=1
  fi
fi

# BANK TIMERS
# Each task compares the timer with a copy whose comparison is changed, under the conditions
# that the channel gives the timer.
if [[ " $checks " == *" timers "* ]]; then
  sed -e 's/^module mcs_chan_timer /module mcs_chan_timer_changed /' \
      -e "s/assign longer = hold > remaining;/assign longer = hold > {1'b0, remaining[WIDTH-2:0]};/" \
      rtl/channel/mcs_chan_timer.sv > $out/changed_rrd_l.sv
  sed -e 's/^module mcs_chan_timer /module mcs_chan_timer_changed /' \
      -e "s/assign longer = hold > remaining;/assign longer = 1'b1;/" \
      rtl/channel/mcs_chan_timer.sv > $out/changed_rcd.sv
  sed -e "s|build/formal/|$out/|" ${SBY_EDIT:+-f "$SBY_EDIT"} scripts/formal/timers.sby > $out/timers.sby
  for task in rrd_l rcd; do
    sby -f --prefix $out/timers $out/timers.sby $task > $out/timers_$task.txt 2>&1
    grep -E "summary: (engine|successful)|DONE" $out/timers_$task.txt | sed 's/^SBY [0-9:]* //'
    if grep -q "DONE (PASS" $out/timers_$task.txt; then
      echo "formal PASS: timers $task ($out/timers_$task.txt)"
    else
      echo "formal FAIL: timers $task ($out/timers_$task.txt)"
      failed=1
    fi
  done
fi

exit $failed
