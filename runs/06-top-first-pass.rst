Run 6: the top on run 5's partition, through the ECO stage
==========================================================

The top rebuilt from synthesis on the views of run 5's partition, through clock tree, repair,
global and detailed route, the new ECO stage, fill, extraction, GDS and its own views, on 8
threads, with ``make -o build/mcs_channel/9_eco.odb top-final``. The die came out 400 x 249.296
um around the new partition outline, so the bump map was written again first (commit
``4aa6518``). The picture shows the final database.

.. image:: img/habanera_mcs_final_6.png
   :width: 60%

The flow changed while the run went on. Stages up to the clock tree ran with the flow of commit
``4aa6518``, and global route onward with commit ``e9f55e9``, whose electrical repair lifts the
case analysis of ``scan_en`` and ``test_mode``. A rebuild with the committed flow will redo the
top from placement, because its placement stage now does the same.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps / ns)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Cells (no taps, fill or partitions)
   * - placement, ideal clocks
     - +39.1 / 0
     -
     -
     -
     - 12,741
   * - clock tree and repair
     - +20.6 / 0
     - +21.2
     - +341.7
     - +7.7
     - 13,545
   * - global route and repair
     - +4.8 / 0
     - +21.7
     - +316.9
     - +8.5
     - 13,749
   * - detailed route
     - +1.1 / 0
     -
     -
     - +4.6 (worst of both)
     -
   * - ECO and final, extracted
     - +10.4 / 0
     - +21.0
     - +325.6
     - +3.5
     - 13,807 (136 SLVT, 1.0%)

Global route had no overflow. M7, which carries the hub wires over the south row of partitions,
is 2.6% used, and M2 to M6 between 12.6% and 18.8%. Detailed routing took 2,926 s and ended with no
marker. Repair at global route added 112 buffers in 23 nets, the scan-enable and test-mode trees
among them.

The ECO stage read the routed SPEF at +1.1 ps setup and +4.6 ps hold, below its margins of 10 ps.
It added 31 buffers in 80 nets for slew and capacitance, resized 9 cells, added 27 hold buffers,
and rerouted the changed nets and those of their neighbours. Its detailed routing started from
2,331 markers and ended with none after 1,821 s for the whole stage.

The worst setup paths are still the address map's wire to the ingress units (run 4)::

    slack_ps   startpoint                                          endpoint
    10.4       g_port[0].u_ingress.map_ch1[2]$_SDFFE_PN0P_/QN      chan_req_data[16]$_DFF_P_/D
    11.1       g_port[0].u_ingress.map_ch1[2]$_SDFFE_PN0P_/QN      chan_req_data[1]$_DFF_P_/D

The first final database gave +28.8 ps hold at SS and +10.1 ps at FF, and sign-off could not
read its netlist. The top's own clock buffers drove nets of their own names, which Verilog does
not allow. The final stage now renames such nets, and its second run gave the figures in the
table. We have not checked why hold moved with the names. The likeliest cause is that the
parasitics of those nets were not matched before, but that is not shown. The clock-tree stage
now names the nets apart from the start.

Clock insertion of ``mclk`` at SS runs from 331 to 416 ps at the top's registers, a skew of
85 ps, and ``pclk`` has 24 ps of skew.

Sign-off, first part
--------------------

A whole ``signoff run signoff/habanera_mcs.toml -j 10 --record`` was started on the renamed final
database. When this record was written, after about 10 minutes, it had reported these checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - passed, 36 of 36 items, both modes at every corner
   * - clocks, constrained, corners, parasitics, equiv, grid, placement, size, design, lock
     - passed
   * - electrical
     - failed: 58 pins over the slew limit at SS, worst 3.9 ns on two BUFx24 long-wire buffers
       that repair added; 32 ``scan_out`` ports with no buffer
   * - structure
     - failed: ``apb_paddr[0]`` and ``apb_paddr[1]`` unread
   * - crossings
     - failed: the APB handshake's synchronisers, its held words and both reset synchronisers
       had no entry
   * - gatesim
     - failed on the final netlist in every run and start: ``scan_out`` is not low while
       ``test_mode`` is low. The stitched chains drive the ports directly, and the interface
       specification wants them low outside test, so the scan stage must gate each
       ``scan_out`` with ``test_mode``. The synthesized netlist passed.
   * - power, ir
     - could not run: the workload run fails on the final netlist for the same reason, so the top's
       power and drop are not yet judged
   * - coverage, bench, mutants, routing, lvs, macros, exceptions, rtl, sdc
     - passed

The byte-offset bits and the crossings are now listed with their reasons in the top's sign-off
configuration (commit ``7916359``). The electrical and gate-level misses stand in the
pending list.

Not checked
-----------

The top's timing rests on run 5's partition views, which miss 24.5 ps inside the partition. The
rest of the top's whole sign-off run had not reported when this record was written. Flat timing,
the measures and the four-state run on the final netlists have not yet run on it.
