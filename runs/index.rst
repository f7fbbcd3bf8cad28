Runs
====

Each row is one flow run from a clean build directory unless noted. Timing is setup at the SS
corner with 5% derates and the SDC's uncertainty, ideal clocks and parasitics estimated from
placement, as the placement stage's report gives it. Hold, overflow and DRC are empty until the
run reaches the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - ``mcs_channel``
     - placement
     - -311.3
     - -55.9
     -
     -
     -
     - 5,183
     - `first placement <01-first-placement.rst>`_
   * - 1
     - ``habanera_mcs``
     - placement
     - +109.1
     - 0
     -
     -
     -
     - 1,743
     - `first placement <01-first-placement.rst>`_
   * - 2
     - ``mcs_channel``, depth 32
     - placement
     - +31.5
     - 0
     -
     -
     -
     - 5,170
     - `partition pipelining <02-partition-pipelining.rst>`_
   * - 2
     - ``mcs_channel``, depth 24
     - placement
     - +57.5
     - 0
     -
     -
     -
     - 4,104
     - `partition pipelining <02-partition-pipelining.rst>`_
   * - 3
     - ``mcs_channel``
     - final, extracted
     - -70.2
     - -0.71
     - +7.2 (FF)
     - 0
     - 0
     - 4,471
     - `first routed partition <03-partition-route.rst>`_
   * - 4
     - ``habanera_mcs``
     - global route
     - -5.3
     - -0.005
     - +6.1 (FF)
     - 0
     -
     - 1,909
     - `top on the routed partition <04-top-on-routed-partition.rst>`_
   * - 4
     - ``habanera_mcs``
     - final, extracted
     - -4.0
     - -0.008
     - +4.6 (FF)
     - 0
     - 0
     - 1,803
     - `top on the routed partition <04-top-on-routed-partition.rst>`_
   * - 5
     - ``mcs_channel``
     - global route
     - +40.4
     - 0
     - +15.0 (FF)
     - 0
     -
     - 4,440
     - `partition with the shorter column pick <05-partition-column-pick.rst>`_
   * - 5
     - ``mcs_channel``
     - final, sign-off
     - -24.5
     - -0.17
     - +12.1 (FF)
     - 0
     - 0
     - 4,440
     - `partition with the shorter column pick <05-partition-column-pick.rst>`_
   * - 6
     - ``habanera_mcs``
     - global route
     - +4.8
     - 0
     - +8.5 (FF)
     - 0
     -
     - 1,840
     - `top on run 5's partition <06-top-first-pass.rst>`_
   * - 6
     - ``habanera_mcs``
     - ECO and final, extracted
     - +10.4
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - 1,847
     - `top on run 5's partition <06-top-first-pass.rst>`_
   * - 7
     - ``mcs_channel``
     - global route
     - +40.0
     - 0
     - +15.0 (FF)
     - 0
     -
     - 4,460
     - `partition with the SRAM grid and the Vt-swap ECO <07-partition-grid-and-vt-eco.rst>`_
   * - 7
     - ``mcs_channel``
     - ECO and final, sign-off
     - +31.0
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 4,460
     - `partition with the SRAM grid and the Vt-swap ECO <07-partition-grid-and-vt-eco.rst>`_
   * - 8
     - ``habanera_mcs``
     - global route
     - +10.5
     - 0
     - +5.7 (FF)
     - 0
     -
     - 1,816
     - `top on run 7's partition <08-top-second-pass.rst>`_
   * - 8
     - ``habanera_mcs``
     - ECO and final, extracted
     - +11.0
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 1,828
     - `top on run 7's partition <08-top-second-pass.rst>`_
   * - 9
     - ``mcs_channel``
     - ECO detailed route, stopped
     - +31.0 (before reroute)
     - 0
     - +12.3 (FF, before reroute)
     - 0
     - 3,767 after 7 iterations
     - 4,460
     - `slew repair on the routed partition <09-partition-slew-eco.rst>`_
   * - 10
     - ``habanera_mcs``
     - ECO and final, sign-off
     - +46.6
     - 0
     - +17.2 (FF)
     - 0
     - 0 (router); sign-off routing failed, see record
     - 1,994
     - `top with the new VDD_SW grid, slew margins and split clock leaves <10-top-grid-slew-clock.rst>`_
   * - 11
     - ``mcs_channel``
     - global route
     - +41.8
     - 0
     - +15.0 (FF)
     - 0
     -
     -
     - `both levels from synthesis <11-both-levels-from-synthesis.rst>`_
   * - 11
     - ``mcs_channel``
     - ECO and final, sign-off
     - +16.1
     - 0
     - +11.3 (FF)
     - 0
     - 0
     -
     - `both levels from synthesis <11-both-levels-from-synthesis.rst>`_
   * - 11
     - ``habanera_mcs``
     - ECO detailed route, stopped
     - +34.1 (routed, before ECO)
     - 0
     - -17.6 (routed, before ECO)
     - 0
     - 6,668 in iteration 0 of the ECO's reroute
     -
     - `both levels from synthesis <11-both-levels-from-synthesis.rst>`_
   * - 12
     - ``mcs_channel``
     - global route
     - +41.4
     - 0
     - +15.0 (FF)
     - 0
     - -
     - 4,395
     - `release 1.0 <12-release-1.0.rst>`_
   * - 12
     - ``mcs_channel``
     - ECO and final, sign-off
     - +18.0
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 4,395
     - `release 1.0 <12-release-1.0.rst>`_
   * - 12
     - ``habanera_mcs``
     - global route
     - +36.0
     - 0
     - +13.7 (FF)
     - 0
     - -
     - 1,993
     - `release 1.0 <12-release-1.0.rst>`_
   * - 12
     - ``habanera_mcs``
     - ECO and final, sign-off
     - +29.9
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 2,040
     - `release 1.0 <12-release-1.0.rst>`_
   * - 13
     - ``mcs_channel``
     - global route
     - +72.5
     - 0
     - +15.0 (FF)
     - 0
     - -
     - 4,501
     - `partition signed off <13-partition-signoff-pass.rst>`_
   * - 13
     - ``mcs_channel``
     - ECO and final, sign-off
     - +25.6
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 4,501
     - `partition signed off <13-partition-signoff-pass.rst>`_
   * - 13
     - ``habanera_mcs``
     - global route
     - +34.8
     - 0
     - +3.8 (FF)
     - 0
     - -
     - 2,051
     - `partition signed off <13-partition-signoff-pass.rst>`_
   * - 13
     - ``habanera_mcs``
     - ECO and final, sign-off
     - +42.1
     - 0
     - +15.0 (FF)
     - 0
     - 0
     - 2,108
     - `partition signed off <13-partition-signoff-pass.rst>`_
   * - 14
     - ``habanera_mcs``
     - global route
     - +37.4
     - 0
     - +3.7 (FF)
     - 0
     - -
     - 2,050
     - `top below M8, clamps, clock leaf <14-top-layers-clamps-leaves.rst>`_
   * - 14
     - ``habanera_mcs``
     - ECO and final, sign-off
     - +38.2
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 2,117
     - `top below M8, clamps, clock leaf <14-top-layers-clamps-leaves.rst>`_
   * - 15
     - ``mcs_channel``
     - ECO and final, sign-off
     - +18.7
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 4,479
     - `write phase for a waiting request, not finished <15-write-phase-for-waiting-request.rst>`_
   * - 15
     - ``habanera_mcs``
     - global route
     - +28.1
     - 0
     - -12.9 (FF)
     - 0
     - -
     - -
     - `write phase for a waiting request, not finished <15-write-phase-for-waiting-request.rst>`_
   * - 16
     - ``mcs_channel``
     - ECO and final, sign-off
     - +18.7
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 4,479
     - `partition from a clean clone <16-partition-on-main.rst>`_
   * - 17
     - ``mcs_channel``
     - ECO and final, sign-off
     - +18.7
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 4,479
     - `both levels on main <17-both-levels-on-main.rst>`_
   * - 17
     - ``habanera_mcs``
     - ECO and final, sign-off
     - +15.2
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 2,123
     - `both levels on main <17-both-levels-on-main.rst>`_
   * - 18
     - ``mcs_channel``
     - final, sign-off and release run
     - +18.7
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 4,479
     - `release 1.0 <18-release-1.0.rst>`_
   * - 18
     - ``habanera_mcs``
     - final, sign-off and release run
     - +15.2
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 2,123
     - `release 1.0 <18-release-1.0.rst>`_
   * - 19
     - ``habanera_mcs``
     - final, sign-off to its ir check
     - +30.2
     - 0
     - +17.9 (FF)
     - 0
     - 0
     - 2,167
     - `hold into partitions <19-top-hold-into-partitions.rst>`_
   * - 20
     - ``mcs_channel``
     - final (baseline of ``c9d0a1e``)
     - +18.7
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 4,479
     - `wire estimates <20-top-wire-estimates.rst>`_
   * - 20
     - ``habanera_mcs``
     - detailed route (baseline)
     - +35.5 (global route)
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 2,153
     - `wire estimates <20-top-wire-estimates.rst>`_
   * - 20, fitted values
     - ``habanera_mcs``
     - global route
     - +36.7
     - 0
     - +0.4 (FF)
     - 0
     - 
     - 2,093
     - `wire estimates <20-top-wire-estimates.rst>`_
   * - 21
     - ``mcs_channel``
     - global route
     - +76.0
     - 0
     - +15.1 (FF)
     - 0
     -
     - 4,382
     - `partition scan order <21-partition-scan-order.rst>`_
   * - 22, ``ROW_GROUPS`` 24
     - ``mcs_channel``
     - placement
     - +69.3
     - 0
     -
     -
     -
     - 4,192
     - `column-command share attempts <column-share.rst>`_
   * - 22, ``ROW_GROUPS`` 32
     - ``mcs_channel``
     - placement
     - +29.9
     - 0
     -
     -
     -
     - 5,181
     - `column-command share attempts <column-share.rst>`_
   * - 22, ``ROW_GROUPS`` 40
     - ``mcs_channel``
     - placement
     - +15.2
     - 0
     -
     -
     -
     - 6,192
     - `column-command share attempts <column-share.rst>`_
   * - 22, ``ROW_GROUPS`` 48
     - ``mcs_channel``
     - placement
     - -5.3
     - -0.006
     -
     -
     -
     - 7,256
     - `column-command share attempts <column-share.rst>`_
   * - 24
     - ``mcs_channel``
     - final, sign-off and release run
     - +21.6
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 4,416
     - `release 1.1 <24-release-1.1.rst>`_
   * - 24
     - ``habanera_mcs``
     - final, sign-off and release run
     - +12.5
     - 0
     - +18.4 (FF)
     - 0
     - 0
     - 2,087
     - `release 1.1 <24-release-1.1.rst>`_
   * - 25
     - ``mcs_channel``
     - final (run 24's layout repeated)
     - +21.6
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 4,416
     - `APB link and port buffers <25-apb-link-and-port-buffers.rst>`_
   * - 25
     - ``habanera_mcs``
     - final, ECO with input port buffers
     - +26.3
     - 0
     - +19.2 (FF)
     - 0
     - 0
     - 2,121
     - `APB link and port buffers <25-apb-link-and-port-buffers.rst>`_
   * - 26
     - ``mcs_channel``
     - final, sign-off and release run
     - +21.6
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 4,416
     - `release 1.2 <26-release-1.2.rst>`_
   * - 26
     - ``habanera_mcs``
     - final, sign-off and release run
     - +26.3
     - 0
     - +19.2 (FF)
     - 0
     - 0
     - 2,121
     - `release 1.2 <26-release-1.2.rst>`_
   * - 27
     - ``mcs_channel``
     - final, sign-off and release run
     - +21.6
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 4,416
     - `release 1.3 <27-release-1.3.rst>`_
   * - 27
     - ``habanera_mcs``
     - final, sign-off and release run
     - +33.4
     - 0
     - +19.0 (FF)
     - 0
     - 0
     - 2,145
     - `release 1.3 <27-release-1.3.rst>`_

Bench runs that decided an RTL change are recorded apart from the flow runs:
`column-command share attempts <column-share.rst>`_.
The top's surviving mutants, their bench runs and formal proofs are in
`top mutants <23-top-mutants.rst>`_.
