Run 25: the repaired APB link on both levels, and buffers at the top's long input pins
======================================================================================

Run 25 built both levels in the project's build folder from commit ``a0d92f0``, the repair of
the APB link after an ``mclk`` reset, with ``NUM_CORES=11`` as in the release runs, and ran the
sign-off command on the top. The top failed sign-off's slew check on one pin. The top's ECO stage
was then changed (commits ``eb24360`` and ``70941ff``) and run again on the same routed database,
which sign-off's electrical and timing checks then passed.

RTL change
----------

A write whose setup phase a short ``mclk_rst_n`` cut could end with ``apb_pslverr`` and still be
performed. The slave raised its request on a stale copy of ``link_up``, the bridge left reset
before the request had passed its synchronizer and raised ``link_up`` at once, and then served
the request, while the slave had meanwhile sampled the short low pulse of ``link_up`` and ended
the access with the error. The slave now returns its synchronized copy of ``link_up``
(``apb_link_seen``, declared to sign-off as a synchronized crossing), and after a reset the
bridge raises ``link_up`` only once that copy reads low and the request has then read low for
three cycles.

The bench test ``apb_cut`` writes ``TIMING1`` and ``PWR_CTRL.up`` while ``mclk_rst_n`` falls at
43 offsets 0.7 ns apart, from 4.85 ns before the setup edge to 24.55 ns after it, and stays low
on 1 to 6, 12 or 40 rising ``mclk`` edges. It checks that an access that ended with the error
changed nothing and that one that ended normally took effect, or was cleared by the reset when
the reset fell after the first edge of the access phase. The sign-off bench's ``mclk_reset`` run
ends with the same sweep.

=====================================  ====================  ====================
``apb_cut``, 344 writes a register     RTL of ``6794f9b``    RTL of ``a0d92f0``
=====================================  ====================  ====================
``TIMING1``: errors, normal ends       162, 182              164, 180
``TIMING1``: error, yet in effect      45                    0
``PWR_CTRL``: errors, normal ends      158, 186              166, 178
``PWR_CTRL``: error, yet in effect     44                    0
=====================================  ====================  ====================

On the old RTL every inconsistent write had its reset fall before the first edge of the access
phase, with the reset low on 1 to 6 edges. With the repair no normal end leaves a write in effect
after a cut, because a request raised across a reset of any length now always ends with the
error; every normal end had taken the write before the reset, which then cleared it. The case
``bench_apb_link_up_early.sed`` restores the old link-up and fails ``mclk_reset`` at its first
cut write (``TIMING1`` reads 0x07070707 after a reset that fell 3.45 ns before the setup edge and
was low on one edge).

A short simulation of the slave and bridge alone in Icarus, outside the repository, released
``mclk_rst_n`` at 300 phases 0.173 ns apart after a long reset: the slave's copy of ``link_up``
rose 12.0 to 17.9 ns after the release, on at most the fourth rising ``pclk`` edge. That gives
the 4 cycles of the interface specification's sentence on accesses just after a release.

Partition
---------

The partition's RTL is unchanged. Its synthesis on the repaired RTL wrote the same netlist as on
``6794f9b`` (the floorplan stage's input hash did not change), and its layout repeated run 24's:
setup +21.6 ps, hold +9.6 ps at FF, 35,235 placed cells and 4,415.8 um2.

Top
---

=====================================  ===========  ==========================================
Stage                                  Wall time    Result
=====================================  ===========  ==========================================
Synthesis                              10 s         10,887 cells beside the eight partitions
Clock tree                             353 s        setup +34.6 ps, hold +16.1 ps (FF)
Global route                           500 s        setup +35.0 ps, hold +20.1 ps (FF), 16,115
                                                    cells, no overflow
Detailed route                         1,380 s      0 markers
ECO                                    1,435 s      routed: setup -19.4 ps, hold +7.4 ps, 24
                                                    slew misses; 65 cells to SLVT, 146 hold
                                                    buffers; setup +34.0 ps, hold +19.4 ps, 1
                                                    slew miss left
Final                                  65 s         16,287 cells, 2,098.1 um2
=====================================  ===========  ==========================================

Wall times are longer than run 24's because the partition of another build shared the machine.
Sign-off on this top failed one check, electrical::

    fail slew/func/SS: 1 pins over; worst wire2434/A 0.3443 ns (at most 0.32)

and passed lock, size, structure, crossings (8 items, the new crossing among them), design,
placement, parasitics, slack, corners, grid, rtl, equiv, clocks, constrained, exceptions, sdc,
macros, routing, bench (16 runs), coverage, gatesim (24 runs), power, lvs and ir. The run was
stopped before drc, mutants, goals and record had finished, once the ECO had been changed.

Slew at the long input pins
---------------------------

``wire2434`` is a buffer that placement's repair put on ``l2_0_req_data[52]``, 180 um from the
pin. The routed wire gave 266 ps at its input, under the ECO's target of 272 ps (15% below the
limit), and the ECO, which routes every net again, left the wire at 344 ps. The L2 data pins lie
on the south edge, and the first cell of each is 160 to 200 um away for port 0. On the routed
wires 71 input nets were above 200 ps, and the worst, ``l2_0_req_data[14]``, at 395 ps.

The top's ECO stage now puts a ``BUFx12f`` on every input net above 200 ps on the routed wires,
as near its pin as a free site allows, legalized with every other cell locked, routes the new
nets, and then runs the ECO as before. The list of buffers is written to
``reports/9_eco_port_buffers.txt``. The partitions stand along the south edge, so the buffers of
the L2 data pins found their sites about 107 um above the pins, 43 to 63 um short of their loads.
The first run of the changed stage stopped after routing the buffers, in the loop that lists them,
where a handle to a new cell taken before ``detailed_route`` read as a net after it; the cells are
now found again by name (commit ``70941ff``).

=====================================  ===================  ===================
Top ECO on run 25's routed database    without buffers      with 71 buffers
=====================================  ===================  ===================
slew misses at the ECO's start         24                   14
hold at the ECO's start                +7.4 ps              -26.0 ps
ECO hold buffers                       146                  224
after the ECO: setup, hold (FF)        +34.0, +19.4 ps      +26.3, +19.2 ps
slew misses left                       1                    0
placed cells, final                    16,287               16,416
sign-off electrical                    fail (0.3443 ns)     pass, worst 0.3077 ns
                                                            (``place3223/Y``)
ECO wall time                          1,435 s              3,871 s
=====================================  ===================  ===================

The ECO's start reads the route stage's parasitics, which have no wires for the new nets, so the
buffered input paths read -26.0 ps of hold there; the extracted wires after the ECO give +19.2 ps.
The stage took 3,871 s at a low priority beside the release build, two detailed routes included.
``signoff run --only electrical,slack,parasitics`` on the new final database passed: setup
+26.3 ps at SS, hold +19.2 ps at FF, every pin within the slew and capacitance limits.

Mutants and the new turnaround test
-----------------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on the top with the repaired RTL
passed, with one more survivor than at version 1.1: 27 of 30 caught, and 18 of 20 of the control
draw (survivors 19, 27, 29, 98 and 109). Survivor 98 is the partition's ``!write_held`` stuck at 1,
which lets a WR leave in the cycle after a RD. The configuration writes now end a few cycles later
after a reset, the workload's traffic shifts, and no run any longer made a WR ready in the cycle
after a read. The phase run now ends with a segment that does so on every channel (phases that
turn after three cycles of picks, ``trtw`` 3, reads in one bank group and writes in two others):
136 RD-to-WR turns on each channel in 1,500 cycles, every one after a lone RD and within 2 cycles
of ``trtw``, least distance 3. The case ``bench_rtw_first_cycle_open.sed`` makes the same change
as the mutant in every channel and fails the phase run on the protocol checker's tRTW rule.

Figures read at the ports
-------------------------

The integration notes' power-sequence figures were read in the bench's power run on the RTL of
``a0d92f0``, with a few display lines added to a copy of the bench outside the repository and
``txs`` at its reset value of 120: ``l2_0_req_ready`` was high at the 225th rising edge after the
rise of ``pwr_good`` in each of 26 power-ups, and ``pwr_off_req`` was first high 7 cycles after the
cycle of the last SRE in every power-down. With ``txs`` at the bench's 24, the first figure was the
129th edge. The first REFPB of channel 0 in the refresh run's trace (``+trace_channel=0``) left
the port at cycle 438, 38 cycles after the start-up PREA, with ``trefipb`` 20 and ``trp`` 16.

Not run or not studied
----------------------

- The sign-off bench's column-share figure moved from 80.3% to 80.2% with the repaired bridge,
  which delays the first register write after a reset by a few cycles. The miss against 85% is
  unchanged.
- The input buffers sit at the first free site from the pin, which on the south edge can be far
  from it; the placement of the L2 ingress registers, which makes these wires long, was not
  changed.
- The least ``trefipb`` in the interface specification is derived from the refresh rules, not
  measured.
- The ECO with port buffers added 224 hold buffers against 146. Where the extra ones went, and
  whether the buffered input paths, which read low hold on the missing wires at the ECO's start,
  took them, was not traced.
