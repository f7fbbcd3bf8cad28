Habanera-MCS integration notes
==============================

Habanera-MCS is delivered as one hardened block for each memory partition of the GPU. Three
copies serve a 384-bit bus. These notes cover what the chip around the block must provide. The
ports, registers and power states are specified in the interface specification, and the outline,
bump map and budgets in the specification.

Views
-----

The hand-off consists of these views, built from the committed sources.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Notes
   * - GDS, LEF abstract
     - top, partition
     - The top's GDS contains the partition's eight placements
   * - Liberty
     - top, partition
     - One file for each corner (SS, TT, FF), each written in a session of its own
   * - Verilog netlist
     - top, partition
     - After scan stitching and routing
   * - SPEF
     - top, partition
     - Extracted from the routed database
   * - SDC
     - top, partition
     - ``func`` and ``shift`` modes, in ps and fF
   * - UPF
     - top
     - ``upf/habanera_mcs.upf``

Clocks and resets
-----------------

``mclk`` must come from the same source as the hub's command clock, because the command and
request ports are timed to it with 400 ps of external delay on each side. ``pclk`` is
asynchronous. Both resets may be asserted at any time, and are released synchronously inside the
block.

``mclk_rst_n`` resets the whole memory partition, including the read-credit counters. The hub's
read-data buffers must be reset or emptied together with it, and the hub must not return a credit
for a read that was issued before the reset. After ``mclk_rst_n`` the channels stay off until
software has programmed the DRAM timing registers and set ``PWR_CTRL.up``.

Power
-----

The block has two supplies and a common ground. ``VDD`` is always on and feeds the top.
``VDD_SW`` feeds the eight channel partitions and is switched by the package regulator. The kit
has no power switch cell, so the switching is outside the die.

The regulator must follow the handshake:

- it switches ``VDD_SW`` off only after ``pwr_off_req`` rises, and then drops ``pwr_good``;
- it switches ``VDD_SW`` on after ``pwr_off_req`` falls, and raises ``pwr_good`` once the rail is
  stable.

With the reset values of the timing registers, the L2 ports open 225 ``mclk`` cycles after
``pwr_good`` rises. This covers the synchronizer and the settling count of 64 cycles, 16 cycles
of partition clock in reset, and SRX, ``txs``, PREA and ``trp``. On power-down, ``pwr_off_req``
rises 6 cycles after the last channel's SRE, and the drain before that depends on the queued
work. Both figures come from the four-state power simulation on the final netlists of runs 7
and 8 (``make power-xsim-final``).

A fall of ``pwr_good`` at any other time is taken as a supply fault. The block then isolates and
resets the channels at once, and the requests that they held are lost. The L2 slices must be able
to replay them or to report the error.

Bumps are on a 50 um grid in a checkerboard of power and ground. Power bumps over a partition
carry ``VDD_SW`` and all other power bumps carry ``VDD``. The package must route the two rails
separately.

Hub side
--------

- Requests carry the full physical line address. Every address bit takes part in the channel
  hash, so the hub needs no knowledge of the channel map.
- Each channel's read-data buffer must hold at least ``CREDIT.init`` bursts of 32 bytes.
- Every hub pin is on the south edge, in the hub's order: channel 0 to 7 from west to east, and in
  each channel's slot the L2 request port of that slot (even channels), the command, then the
  credit, bits ascending, on M7.

Test
----

``test_mode`` must be held high through scan shift and capture. It holds the partitions out of
isolation and reset and keeps ``pwr_off_req`` low, so a scan load never asks the regulator to
switch ``VDD_SW`` off. ``VDD_SW`` must be on during test. Scan chains are listed in the interface
specification.
