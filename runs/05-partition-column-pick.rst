Run 5: partition with the shorter column-pick loop
==================================================

Run 3 missed 875 MHz by 70 ps after routing, on the column-pick loop. We changed the RTL in two
places (commit ``56c71c8``) and took the partition from synthesis to its final database on 8
threads with the flow of commit ``3ef528b``.

.. image:: img/mcs_channel_final_5.png
   :width: 30%

RTL change
----------

- The phase decision needs to know whether any read or write list could issue. The table used to
  look up each list's bank in the per-bank state and then OR the 24 results. It now sums the
  waiting lists by bank and direction first, so the bank state meets them once per bank.
- After a pick, the bank-group flag was computed from the oldest-list choice. A pick always comes
  from an eligible group, so the flag is now "two or more groups were eligible", which takes the
  choice off the path.

Both are meant to change no cycle of behaviour. Yosys (``equiv_make``, ``equiv_simple``,
``equiv_induct``) proved the old and new table equal at all 3,100 points. The flag's equality
rests on a pick always naming a list, which a new assertion in the column picker states. The
bench passed all runs with unchanged figures (column share 72, idle latency 7 cycles, bank-group
share 94.4).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps / ns)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Other
   * - placement
     - +57.5 / 0
     -
     -
     -
     - 32,361 cells
   * - clock tree and repair
     - +55.8 / 0
     - +15.8
     - +194.0
     - +13.9
     - skew 68.6 ps at SS
   * - global route, two repair rounds
     - +40.4 / 0
     - +19.2
     - +202.6
     - +15.0
     - no overflow; M2 55.0%, M3 50.3% used
   * - final, extracted
     - -24.5 / -0.17
     - +22.5
     - +199.5
     - +12.1
     - 0 router DRC markers, 0 antenna violations

The final database has 35,591 cells besides taps, fill and SRAMs, 4,440 um2 of cell area and
56.5% utilization of the core. 70 cells (0.2%) are SLVT. Clock insertion at SS runs from 195 to
265 ps, a skew of 69 ps.

The first repair round at global route started from -71.9 ps and reached +3.2 ps. Rerouting after
its legalization took the worst path back to -20.4 ps, and the second round, which aims at +40 ps,
reached +40.4 ps. Routing then cost 65 ps, against 37 ps in run 3.

Worst paths at SS after routing::

    slack_ps   startpoint                     endpoint
    -24.5      list_bank[74]$_DFF_P_/QN       u_phase.read_done_q$_SDFF_PN0_/D
    -18.8      list_bank[74]$_DFF_P_/QN       u_phase.write_done_q$_SDFF_PN0_/D
    -10.2      list_bank[74]$_DFF_P_/QN       u_table.served_q[1]$_SDFF_PN0_/D

The phase holds of run 3 are gone from the list. What remains is the pick itself: a list's bank
selects its readiness, then eligibility, the oldest-list choice and ``pick_go``, which the phase
and table register.

Detailed routing
----------------

Detailed routing took 8,666 s, most of this run. Its first iteration ended with 17,518 markers
after 33 minutes, the next two with 6,669 and 5,836 after 27 and 23 minutes, and the last
iterations took about 7 minutes each for a few dozen markers. The markers were mostly
end-of-line keep-out and shorts on M2, the cells' pin-access layer, which global route had 55%
used.

We tried steering global route off M2 (adjustments of 0.5, 0.35, 0.2 and 0.1 on M2 to M5) from
the same clock-tree database, on 6 threads. M2 demand fell from 114,218 to 86,010 and M4 and M5
took the rest, but setup at global route came out at +0.9 ps instead of +40.4 ps. We stopped it
during its first detailed-routing iteration, so its routing time was not measured.

ECO
---

The new ECO stage read the route stage's SPEF (setup -24.5 ps, hold +12.1 ps), swapped 7 cells to
a faster threshold voltage, which the resizer estimated at +11.8 ps, and added 92 hold buffers
and 2 slew buffers. Global route rerouted 175 nets. Detailed routing then stopped after 10
minutes with DRT-1231 on the scan-enable pin of a flop that the ECO had not touched.

The stage now also reroutes the signal nets of cells beside each changed cell, and reroutes a cell
named by DRT-1231 and routes again. We ran that version, with the scan-enable repair of the next
section, on a copy of the routed database in a scratch folder on 6 threads. It added 40 buffers
in 6 nets for slew, the same 7 swaps and 92 hold buffers, and rerouted 216 nets and their
neighbours. Detailed routing went from 6,246 markers after its first iteration to 623, 438, 65,
26, 9 and 9, and had not finished after 1 hour 40 minutes, when this record was written. The
ECO stage is therefore not yet usable on the partition as it stands. So that the top could start, this run's final database and
views were made from the routed database unchanged, by ``make -o build/mcs_channel/9_eco.odb
chan-final`` with ``9_eco.odb`` a copy of ``9_route.odb``. The figures above are therefore before
any ECO.

Sign-off
--------

``signoff run signoff/mcs_channel.toml -j 4 --record`` judged this final database in 58 minutes.
Its setup and hold figures equal the flow's. 23 checks passed, among them drc, lvs, routing,
gatesim, equiv, rtl, coverage, clocks, sdc and crossings. Four failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -24.5 ps at SS in ``func``, 22 of 7,781 endpoints
     - the column pick, above
   * - electrical
     - 3,879 pins over the slew limit, 62 ns at SS, in both modes
     - ``scan_en`` reaches every scan flop through one unbuffered net. The functional SDC holds
       it by case analysis, so repair saw a constant and left it alone.
   * - ir
     - VDD 0.72%, VSS 0.69%, against 0.4%
     - worst at the SRAM on the east edge; not yet studied
   * - mutants
     - 23 of 30 caught, 26 needed
     - the partition's own draw; survivors in the table's rescue, fresh and rotation flags

Power on the sustained workload is 20.0 mW. The four misses stand in the pending list. The flow
now lifts the case analysis of ``scan_en`` and ``test_mode`` for electrical repair (commit
``e9f55e9``), which this database predates.

The project's measures script, run on the routed database, counts 35,591 cells (48% over the
planned 24,000), 0.2% SLVT, 56.5% core utilization, and all 249 pins on the south edge in the
specified order.
