Habanera-MCS integration notes
==============================

Habanera-MCS is one hardened block per memory partition of the GPU, and three copies serve a
384-bit bus. The block is ``habanera_mcs``, 400 x 249.296 um, with eight copies of the channel
partition ``mcs_channel`` (90 x 99.648 um) inside it. The top runs on the always-on rail ``VDD``,
the partitions on the switched rail ``VDD_SW``, and both share ``VSS``. These notes give what
the chip around the block must provide and what it can expect, so that the block can be
integrated from the views alone. Port functions, request and command fields and the register
map are in the interface specification.

The design is not signed off. Its open items are listed at the end, and every figure here names
the run that measured it.

Views
-----

``make handoff`` writes the views to ``build/handoff/``. It copies the final results of both
levels without rebuilding any stage, resolves the constraints for the integrator's timer, and
checks the views, the constraints and the power intent (section Hand-off checks). It fails when a
final result is missing or older than its level's database, and when a level's SDC has changed
since that database was written.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``habanera_mcs.gds``, ``mcs_channel.gds``
     - Layout. The top's GDS holds the partition's layout and its eight placements. Each SRAM
       (``fakeregfile_128x64``) is an empty cell, because the kit has no layout for it.
   * - ``habanera_mcs.lef``, ``mcs_channel.lef``
     - Abstracts, with every routing layer in use obstructed. The top's supply pins are the
       feed points under the bumps on M9 (section Bumps), and the partition's are its M6 straps.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT and FF, each written in a session of its own
       from the routed database with propagated clocks. The clock ports are driven ideally, so
       that no driver's delay is counted into the arcs.
   * - ``LEVEL.v``
     - Final netlist, without taps and fill
   * - ``LEVEL.pg.v``
     - Final netlist with supply pins, taps and fill, for power-aware checks and LVS
   * - ``LEVEL.spef``
     - Parasitics of the final database (see below)
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the functional and scan shift modes, resolved (see below)
   * - ``habanera_mcs.upf``
     - Power intent of the top
   * - ``SHA256SUMS``
     - Checksums of the files above

The kit has one set of extraction rules, so there is one SPEF for each level and it serves SS,
TT and FF alike. No corner-specific RC was extracted, and none is implied by the file names. Each
SPEF is the one that the final stage extracts. For runs 7 and 8 it was compared with the SPEF that
sign-off extracted on its own from the same database, and the two were equal apart from the
header date.

The top's SPEF holds the top's nets only. For flat timing, ``mcs_channel.spef`` is read once for
each partition copy with ``read_spef -path u_chan_<n>``. A partition port net then appears in both
files, and OpenSTA does not join the two halves, so the project's flat timing joins each port net
to the top net before reading (``scripts/flat_timing/stitch_spef.py``).

The SDC files are written by OpenSTA's ``write_sdc`` after the project's constraints have been
read on the final database at all three corners (``scripts/handoff/write_sdc.tcl``). They hold
plain constraints with every name and number resolved, in ps and fF, and source nothing. The
project's constraints take each port budget from the mean clock arrival at the registers. In the
resolved files this becomes ``-reference_pin`` on the one register clock pin nearest that mean at
every corner, so a timer that reads them must also read the final netlist and its SPEF. On the
databases of runs 7 and 8 the resolved files gave the same worst slacks as the project's SDC in
every mode and at every corner. Sign-off picks the reference pin at each corner on its own, and
its figures of runs 7 and 8 differ from these by at most 0.4 ps (partition hold at SS: 17.02 ps
here, 17.31 ps in sign-off).

Pins
----

All hub pins are on the south edge on M7, 0.032 um wide, in eight slots of 50 um, channel 0 to 7
from west to east. In each slot the pins follow the hub's order, bits ascending, and are spread
evenly over the M7 tracks clear of the power straps. An even channel ``n`` also carries the
request port of L2 slice ``n/2``.

.. list-table::
   :header-rows: 1

   * - Slot (x, um)
     - Pins, west to east
     - Count
   * - 0 (0 to 50)
     - ``l2_0_req_valid``, ``l2_0_req_data[0..63]``, ``l2_0_req_ready``, ``ch0_cmd[0..43]``,
       ``ch0_credit``
     - 111
   * - 1 (50 to 100)
     - ``ch1_cmd[0..43]``, ``ch1_credit``
     - 45
   * - 2 (100 to 150)
     - ``l2_1_req_*`` as slot 0, ``ch2_cmd``, ``ch2_credit``
     - 111
   * - 3 (150 to 200)
     - ``ch3_cmd``, ``ch3_credit``
     - 45
   * - 4 (200 to 250)
     - ``l2_2_req_*``, ``ch4_cmd``, ``ch4_credit``
     - 111
   * - 5 (250 to 300)
     - ``ch5_cmd``, ``ch5_credit``
     - 45
   * - 6 (300 to 350)
     - ``l2_3_req_*``, ``ch6_cmd``, ``ch6_credit``
     - 111
   * - 7 (350 to 400)
     - ``ch7_cmd``, ``ch7_credit``
     - 45

In the LEF of run 8 the first pin of slot 0 (``l2_0_req_valid``) is centred at x = 1.04 um and
the last (``ch0_credit``) at 48.976 um, and slot 7 runs from 351.056 to 398.992 um. The hub's
wires cross the south row of partitions on M7, which the partitions leave free.

The partitions sit in two rows of four, with their west edges at x = 4.992, 105.024, 205.008
and 304.992 um. The south row (channels 0, 2, 4, 6 from west to east) spans y = 5.0 to
104.648 um and is mirrored (MX), the north row (channels 1, 3, 5, 7) spans y = 144.648 to
244.296 um (R0), and the always-on spine lies between them. Each partition has its 249 signal pins
on M5 along the edge that faces the spine.

The other 161 signal pins of the top are on M4 at the ends of the spine, between y = 105.66 and
143.628 um, listed here from south to north:

- west edge: ``mclk``, ``mclk_rst_n``, ``pwr_good``, ``pwr_off_req``, ``scan_en``,
  ``test_mode``, then ``scan_in[k]`` and ``scan_out[k]`` in pairs for k = 0 to 15 and 32 to 34
- east edge: ``pclk``, ``pclk_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
  ``apb_paddr``, ``apb_pwdata``, ``apb_prdata`` (each bus bits ascending), ``apb_pready``,
  ``apb_pslverr``, then the scan pairs for k = 16 to 31 and 35

Bumps
-----

Bumps sit on a 50 um grid, power and ground alternating as on a checkerboard, with 16 um pads.
A power bump over a partition carries ``VDD_SW`` and every other power bump carries ``VDD``. The
package must keep the two power rails apart. The centres below are those of the bump map that
the flow and sign-off read, counted from the die's lower left corner. In run 8 each x lay within
0.03 um of the nominal value given.

.. list-table::
   :header-rows: 1

   * - y (um)
     - Above
     - x = 25, 125, 225, 325 um
     - x = 75, 175, 275, 375 um
   * - 224.648
     - north partitions (channels 1, 3, 5, 7)
     - ``VDD_SW``
     - ``VSS``
   * - 174.648
     - north partitions
     - ``VSS``
     - ``VDD_SW``
   * - 124.648
     - spine
     - ``VDD``
     - ``VSS``
   * - 74.648
     - south partitions (channels 0, 2, 4, 6)
     - ``VSS``
     - ``VDD_SW``
   * - 24.648
     - south partitions
     - ``VDD_SW``
     - ``VSS``

That makes 4 ``VDD``, 16 ``VDD_SW`` and 20 ``VSS`` bumps. In run 8's LEF each bump is drawn as
the feed points on the M9 straps under its pad (three on its power strap, or three on each of the
two ground straps either side), which is also how sign-off fed the IR analysis. The bump map for
the next top run keeps these centres and puts feed points on more straps under each pad over a
partition, so its LEF will carry more supply shapes.

Clocks and resets
-----------------

``mclk`` (875 MHz) must come from the same source as the hub's command clock, and ``pclk``
(200 MHz) is asynchronous to it. In scan shift both run at 100 MHz.

The hub port budgets count from the mean arrival of ``mclk`` at the block's registers, not from
the ``mclk`` pin. In run 24 the insertion delay of ``mclk`` at SS was 487 to 559 ps at the top's
registers (mean 485 ps at the hub port registers, as sign-off takes it) and 426 to 571 ps with
the partitions' registers, so the hub's clock must arrive about that much after the block's ``mclk`` pin, or
the hub's timing must be closed against the block's Liberty model, which contains the insertion.

Both resets may be asserted at any time and are released synchronously inside the block. A reset
must be held low across at least one rising edge of its clock, because every flop except those of
the reset synchronizers resets synchronously.

``mclk_rst_n`` resets the whole memory partition, including the read-credit counters. The hub's
read-data buffers must be reset or emptied together with it, and the hub must not return a credit
for a read that was issued before the reset. After ``mclk_rst_n`` the channels stay off until
software has set ``PWR_CTRL.up``.

Power sequence
--------------

The channels are off after ``mclk_rst_n``. Software brings them up and down through the APB
registers, and the block talks to the package regulator over ``pwr_off_req`` and ``pwr_good``.
Both handshake pins are asynchronous. ``pwr_good`` passes a two-flop synchronizer, and
``pwr_off_req`` comes straight from a flop.

Before ``PWR_CTRL.up`` is set, while ``STATUS.state`` reads 0 (``OFF``), software writes:

.. list-table::
   :header-rows: 1

   * - Register
     - Offset
     - Value
   * - ``TIMING0`` to ``TIMING3``
     - 0x010 to 0x01C
     - DRAM timings in ``mclk`` cycles for the memory fitted. The reset values are GDDR6 timings
       at 875 MHz.
   * - ``PHASE0`` to ``PHASE2``
     - 0x020 to 0x028
     - Write watermarks, age and starvation limits, ``row_wait``. The reset values may stay.
   * - ``CREDIT``
     - 0x02C
     - ``init``: the hub's read-data slots of 32 bytes per channel, 1 to 64 (reset value 32)
   * - ``MAP_CH0_LO`` to ``MAP_CH2_HI``, ``MAP_CTRL``
     - 0x030 to 0x048
     - Channel hash masks and the bank XOR. With the reset values the channel is A[6:4].

The timing, phase and credit values are latched by each channel as it leaves reset, so a later
write takes effect only at the next power-up. The address map must not change while a request is
in flight.

Power-up, as software and the regulator see it:

#. Software writes 1 to ``PWR_CTRL.up`` (0x004). ``STATUS.state`` reads 1 (``POWER_UP``).
#. The block drops ``pwr_off_req``. The regulator switches ``VDD_SW`` on and raises
   ``pwr_good`` once the rail is stable. If ``VDD_SW`` is already on, ``pwr_good`` may simply
   stay high.
#. After 64 cycles with ``pwr_good`` high the partition clocks start, after 80 the partition
   reset is released and isolation is removed, and ``STATUS.state`` reads 2 (``STARTING``).
   After a supply fault the reset is released only once ``STATUS.reads_pending`` reads 0.
#. Each channel sends SRX, waits ``txs``, sends PREA and waits ``trp``. ``STATUS.state`` then
   reads 3 (``RUN``), ``STATUS.accepting`` is 1, and the L2 ports accept requests.

Power-down:

#. Software writes 0 to ``PWR_CTRL.up``. ``STATUS.state`` reads 4 (``DRAIN``), and the L2 ports
   stop accepting. The block waits until every queue is empty and every read credit is home, so
   the hub must keep returning credits.
#. Each channel closes its banks and sends SRE (``STATUS.state`` 5, ``SELF_REFRESH``).
#. Isolation is applied (``STATUS.state`` 6, ``POWER_DOWN``). Two cycles later the partition
   reset is asserted, after four the partition clocks stop, and after six ``pwr_off_req``
   rises.
#. The regulator may then switch ``VDD_SW`` off, and it drops ``pwr_good``. Once the block has
   seen ``pwr_good`` low, ``STATUS.state`` reads 0 (``OFF``). ``pwr_off_req`` stays high in
   ``OFF`` until the next power-up.

A write of the opposite value during a sequence waits until the sequence reaches ``RUN`` or
``OFF``, so the regulator always completes one handshake before it sees the next request.

With the reset values of the timing registers, ``l2_<k>_req_ready`` is first high 224 ``mclk``
cycles after the rise of ``pwr_good``, so the 225th rising edge after it can take a request. This
covers the synchronizer and the settling count of 64 cycles, 16 cycles of partition clock in
reset, and SRX, ``txs``, PREA and ``trp``. On power-down, ``pwr_off_req`` is first high 7 cycles
after the cycle in which the last channel's SRE is on ``ch<n>_cmd``, and the drain before that
depends on the queued work. Both figures were read at the ports in the testbench's power run on
the RTL of version 1.2 (run 25).

The regulator must follow these rules:

- ``VDD_SW`` is switched off only while ``pwr_off_req`` is high, and switched on only after it
  falls.
- ``pwr_good`` falls only after ``pwr_off_req`` has risen, and rises only once ``VDD_SW`` is
  stable. It must not glitch.
- ``pwr_off_req`` is not valid until ``mclk_rst_n`` has been held low across a rising edge of
  ``mclk``. After that reset it is low, so the rail should be on.

A fall of ``pwr_good`` outside ``POWER_DOWN`` is taken as a supply fault. Within three cycles the block
isolates and resets the channels, closes the L2 ports, sets ``STATUS.pwr_fault`` and returns to
``OFF`` with ``pwr_off_req`` low. The requests held in the block are lost. The hub must go on
returning the credits of the reads it has taken, exactly as in normal operation, and needs no
notice of the fault. The sequence starts again once software has cleared ``pwr_fault`` (write 1
to bit 3 of ``STATUS``) while ``up`` is 1. The block counts the returning credits while the
channels are off, and the power-up stays in ``POWER_UP`` (``STATUS.state`` 1) until every read
sent before the fault has returned its credit. ``STATUS.reads_pending`` shows the channels that
still wait. The power-up takes no longer when the last of those credits returns within 64
cycles of ``pwr_good`` being high after software has cleared ``pwr_fault``. A hub that drops its
buffers on a fault without returning their credits holds the power-up until ``mclk_rst_n``.

Isolation
---------

Each partition output passes an AND clamp (``AND2x2_ASAP7_75t_L``) in an always-on row of the
top beside the partition's pin edge, so every clamp value is 0. These cells are in the RTL and
the netlists, and the UPF describes them (strategies ``ISO_CHAN`` and ``ISO_CHAN_SCAN``), so an
integration tool must not insert another isolation cell on these pins.

.. list-table::
   :header-rows: 1

   * - Partition output
     - Bits per partition
     - Clamped to
     - Enable (clamp passes while high)
   * - ``cmd``
     - 44
     - 0, no command
     - ``chan_iso_n``
   * - ``req_credit``
     - 1
     - 0, no credit
     - ``chan_iso_n``
   * - ``idle``, ``self_refresh``
     - 1 each
     - 0
     - ``chan_iso_n``
   * - ``scan_out``
     - 4
     - 0
     - ``test_mode``

``chan_iso_n`` comes from the power sequencer on ``VDD`` and is forced high in ``test_mode``.
At the block's ports this means that while the channels are isolated every ``ch<n>_cmd`` bit is 0
from the cycle after isolation is applied, ``l2_<k>_req_ready`` is low, ``ch<n>_credit`` pulses
do not reach the channels (the block still counts those of reads sent before a fault), and
``scan_out`` is 0 whenever ``test_mode`` is low.

Boundary timing
---------------

These are the budgets that the block was closed against, at SS with 5% OCV, and the environment
that the chip must provide for them. Delays count from the mean ``mclk`` or ``pclk`` arrival at
the block's registers (section Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``l2_<k>_req_valid``, ``l2_<k>_req_data``, ``ch<n>_credit``
     - ``mclk``
     - 400 / 0 ps
     -
   * - ``l2_<k>_req_ready``, ``ch<n>_cmd``
     - ``mclk``
     -
     - 400 / 0 ps
   * - ``apb_*``
     - ``pclk``
     - 2,500 / 0 ps
     - 2,500 / 0 ps
   * - ``scan_in``, ``scan_out`` (chain 35 on ``pclk``, the rest on ``mclk``)
     - ``mclk``, ``pclk``
     - 400 / 0 ps; 5,000 / 0 ps in shift
     - 400 / 0 ps; 5,000 / 0 ps in shift
   * - ``mclk_rst_n``, ``pclk_rst_n``, ``pwr_good``
     - none
     - at most 1,142.8 ps to the synchronizer, no hold check
     -
   * - ``pwr_off_req``
     - none
     -
     - at most 1,142.8 ps from its flop, no hold check

The resolved SDC holds two kinds of timing exception, and ``write_sdc`` drops the comments that
give their reasons:

- The resets and ``pwr_good`` enter synchronizers, and the regulator samples ``pwr_off_req``
  asynchronously. Each is bounded by one ``mclk`` period so that it settles within a cycle, and
  has no hold check.
- Paths between ``mclk`` and ``pclk`` are bounded by one ``mclk`` period with no hold check,
  because the APB handshake passes request and acknowledge through synchronizers and holds
  address and data steady meanwhile.

The asynchronous ports carry no input or output delay and are bounded by ``set_max_delay``
alone. OpenSTA takes an input without input delay as unclocked, so ``check_setup`` lists the three
inputs and ``pwr_off_req`` without delay, and the first flop of the ``pwr_good`` synchronizer as
an unconstrained endpoint, with the project's SDC and the resolved one alike. The bound of one
period on ``pwr_good`` is therefore not timed in OpenSTA.

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output is loaded with 4 fF. The
clocks have 20 ps of transition at the pins, and the uncertainty is 35 ps for setup on ``mclk``,
150 ps on ``pclk`` and 10 ps for hold. At the partitions' clock pins it is 50 ps for setup and
20 ps for hold (below). A hub farther away than this, or a stronger load, needs the block's
timing to be checked again with the Liberty models or the netlist and SPEF.

Inside the block, a partition input must arrive by 700 ps (at least 40 ps) and a partition output
leaves by 350 ps, which the partition SDC writes as an output delay of 790 ps. The specification,
section Boundary timing, derives this split.

Power and IR drop
-----------------

Power was measured by sign-off on the sustained workload at TT, with the activity of the top-level
testbench. The SRAM has no characterized power data, so each one counts with the flat internal
power of the kit's Liberty plus an estimate of 1.5 mW, and every power and IR figure below is an
estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - partition power, workload
     - 18.9 mW, of which 12.7 mW in its two SRAMs (estimate)
     - 24
   * - top power, workload
     - 157.7 mW, of which 151.5 mW in the eight partitions (estimate)
     - 24
   * - ``VDD_SW`` current at 0.7 V, workload and 1.25 times it
     - 216 mA and 271 mA (estimate)
     - 24
   * - ``VDD`` current at 0.7 V, workload and 1.25 times it
     - 9 mA and 11 mA (estimate, from the top's own 6.2 mW)
     - 24

The static drop on each rail must stay within 3% of 0.7 V (21 mV) at 1.25 times the workload's
power, summed over the two levels. The budget gives 2.5% to the top and 0.5% to the partition.
Sign-off measures at the workload's own power, where the limits are 2.0% and 0.4% and the sum
2.4%, and static drop scales with the load, so the columns at 1.25 times are the measured
figures times 1.25. ``VDD_SW`` is fed to the partitions through their supply pin ``VDD``, so the
switched rail's sum is the top's ``VDD_SW`` plus the partition's ``VDD``. Each figure is an
estimate, since it rests on the SRAM power above.

**IR results.** Each full run replaces the figures of its level and names itself in the last
column. The top's run counts each partition with the current of the partition's own sign-off
run on the same GDS.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Workload (limit)
     - 1.25 times (limit)
     - Run
   * - top
     - ``VDD``
     - 0.39% (2.0%)
     - 0.49% (2.5%)
     - 24
   * - top
     - ``VDD_SW``
     - 1.21% (2.0%)
     - 1.51% (2.5%)
     - 24
   * - top
     - ``VSS``
     - 1.26% (2.0%)
     - 1.57% (2.5%)
     - 24
   * - partition
     - ``VDD``
     - 0.22% (0.4%)
     - 0.28% (0.5%)
     - 24
   * - partition
     - ``VSS``
     - 0.21% (0.4%)
     - 0.27% (0.5%)
     - 24
   * - sum
     - ``VDD`` (top only)
     - 0.39% (2.4%)
     - 0.49% (3.0%)
     - 24
   * - sum
     - ``VDD_SW`` (top ``VDD_SW`` and partition ``VDD``)
     - 1.43% (2.4%)
     - 1.79% (3.0%)
     - 24
   * - sum
     - ``VSS``
     - 1.47% (2.4%)
     - 1.84% (3.0%)
     - 24

The grid meets every limit. The worst drops are 2.74 mV on ``VDD`` (at ``output4012``),
8.47 mV on ``VDD_SW`` (in ``u_chan_1``) and 8.79 mV on ``VSS`` (in ``u_chan_0``) at the top, and
1.55 mV on ``VDD`` (at ``clkbuf_3_6__f_clk_regs``) and 1.49 mV on ``VSS`` (at ``sram_clkbuf_1``)
in the partition, all from run 24.
Run 12's top figures are not used, because that run found no partition run on its inputs and
left the partitions' current out.

``make ir-maps`` draws a drop map of each rail from the top's sign-off folder
(``IR_SIGNOFF`` names the folder and ``IR_RUN`` the run). The maps of run 24 are
``runs/img/ir_VDD_run24.png``, ``runs/img/ir_VDD_SW_run24.png`` and ``runs/img/ir_VSS_run24.png``.
Sign-off's voltage file lists each partition as a single terminal, so the maps show the drop at
every node of the top's grid instead. OpenROAD rebuilds the grid's resistor network from the final
database with sign-off's feed points, loads and layer resistances (``write_pg_spice``). The drop at
each node is then the least sum of current times resistance over a path of segments back to a feed
point, with sign-off's own segment currents, because current only flows towards higher drop. A map
is drawn only when its worst drop equals sign-off's figure for the rail within 0.01 mV and every
terminal of sign-off's voltage file agrees with it as closely. In run 24 the worst drops were
2.745 mV on ``VDD`` (sign-off 2.745 mV), 8.468 mV on ``VDD_SW`` (in ``u_chan_1``, sign-off
8.468 mV) and 8.792 mV on ``VSS`` (in ``u_chan_0``, sign-off 8.792 mV).

Test
----

``test_mode`` must be held high through scan shift and capture. It holds the partitions out of
isolation and reset and keeps ``pwr_off_req`` low, so a scan load never asks the regulator to
switch ``VDD_SW`` off, and ``VDD_SW`` must therefore be on throughout test. The top has 36 chains:
``scan_in[4n+3:4n]`` and ``scan_out[4n+3:4n]`` are the four chains of ``u_chan_<n>``, bits 32
to 34 the top's ``mclk`` chains and bit 35 its ``pclk`` chain. No chain holds more than about
1,200 flops.

Hand-off checks
---------------

``make handoff`` ends with three checks of its own, and ``make handoff-check`` repeats them on
the views as they stand. ``CHECKS=views`` keeps it to the first, which took 21 s on runs 7 and 8.
The checks are these:

- views: every file exists, is not empty and names the right top cell (the GDS top cell, the LEF
  ``MACRO``, the Liberty ``cell``, the netlist's top module, the SPEF ``*DESIGN`` and the SDC's
  ``current_design``)
- SDC: each resolved SDC is read in OpenSTA against the hand-off netlist, Liberty and SPEF. No
  warning may appear while it is read, ``check_setup`` must report exactly what it reports for
  the project's SDC on the final database, and the worst setup and hold slack at every corner
  must equal the project SDC's.
- UPF: the supply ports and nets, the partition instances of the switched domain and their supply
  pins, every cell's supplies, and each isolated output bit's clamp, its cell, its enable net
  and its supply are looked up in ``habanera_mcs.pg.v`` under the names that the UPF gives

Each check has a broken case in ``tests/cases``.

On the final results of run 24 all three passed again, with 21 views, and 376 clamps enabled by
``chan_iso_n`` and 32 by ``test_mode``, all on ``VDD``. On those of runs 7 and 8 they passed as follows. The 21 files had the right names. The four
SDC files were read with no warning, ``check_setup`` reported what it reports for the project's
SDC, and the slacks were equal. The UPF check found the 3 supply ports and nets, the 16 supply
pins of the partitions joined as the UPF states, the 8 partitions on ``VDD_SW`` and ``VSS``, the
other 440,527 cells of the top (taps and fill included) on ``VDD`` and ``VSS``, and 376 clamps
enabled by ``chan_iso_n`` and 32 by ``test_mode``, one for each isolated bit, all on ``VDD``.

Open items
----------

Version 1.1 is commit ``28efe9c``, built in run 24 by one ``make signoff`` from a clean
checkout. The partition ``mcs_channel`` is signed off (SIGNOFF PASS, also at the release bars).
The top ``habanera_mcs`` is not signed off: it leaves one miss, which stands in
``signoff/pending`` with its figure and attempts:

- The sustained workload reaches a column-command share of 80.3% on its least channel against
  85% (run 24). About 6% of the cycles go to missing read credits and 3.3% to turnarounds,
  which the picker cannot win back, and ``tccd_l`` takes 7 to 8% (specification, section
  Losses and changes).

Every other limit passes at both levels in run 24. Two margins are thin: setup at the top is
+12.5 ps at SS, on a path from a static address-map register into the partition request
register, and hold at FF is +9.6 ps in the partition alone (+11.0 ps in flat timing).

Flat timing passes at SS and FF in both modes on run 24 (hold from the top into a partition
+18.4 ps and from a partition into the top +17.9 ps at FF). The partition's Liberty model carries no
derate on its own clock tree, which reaches 282 ps behind its clock pin at SS and 196 ps at FF
(``make partition-tree``). The top's SDC therefore gives the partitions' clock pins 5% of that
tree above the clock's uncertainty, for setup and for hold alike: 50 ps for setup (35 + 15) and
20 ps for hold (10 + 10). An uncertainty on a pin replaces the clock's for both checks there, so
a pin that carried only one of them would be timed with none for the other. An integrator who
times with the models alone should keep both values.

The block's ``mclk`` insertion at SS spreads from 426 to 571 ps (145 ps). Most of it lies inside
the partitions, whose own tree spreads 202 to 300 ps behind their clock pins, and the pins
themselves arrive at 277 to 303 ps. The top's registers, the spine's and the hub port registers
alike, arrive at 487 to 559 ps, inside the partitions' window, because the spine's branch is
delayed to the partitions' latency (``make clock-spread``). This skew is intended: the paths
between the levels meet setup and hold with it (above), and the hub port registers are within
37 ps of their mean arrival.

Further limits of the views:

- The SRAM has a typical Liberty view only. Its paths carry a 10% derate at SS and FF instead of
  5% and remain estimates, and it has no layout in the GDS.
- OpenSTA passes no rising edge through a kit clock gate whose enable or test enable is held
  high, so in the shift mode the registers behind the clock gates are untimed with the kit's own
  Liberty. The project's checks read the clock gate libraries with that arc condition removed
  (``scripts/common/liberty.tcl``), and an integrator using OpenSTA needs the same.
- ``check_setup`` reports the ``pwr_good`` synchronizer's first flop as unconstrained (section
  Boundary timing).
- The hand-off of 1.1 comes from run 24, where the top was built on that run's partition views.
  A later partition run requires the top to be rebuilt before hand-off, and ``make handoff``
  refuses views that are older than the databases they depend on.
