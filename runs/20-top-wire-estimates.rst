Run 20: the top's wire estimates fitted to its extraction
=========================================================

Run 18's hold study found that the global router's estimate gives the top's register tree 16 to
30 ps more clock delay than the extracted wires, and the long wires of the scan inputs 18 to
28 ps more, so paths into partition pins lost 25 to 35 ps of hold from global route to routing.
Run 19 covered that with 30 ps more hold uncertainty at the partitions' clock pins, for 599 more
cells. The cause is the platform's layer values, which the placement and global-route estimates
read (``setRC.tcl``, fitted to other designs). This run fits them to a routed top instead.

How it ran
----------

The baseline is commit ``c9d0a1e`` (1.0 with run 19's allowance), built in an empty build folder
with ``make top-route NUM_CORES=8``: the partition through its final database and views, the top
through detailed routing. The partition's final database reads 36,078 cells, setup +18.7 ps and
hold +12.2 ps at FF, as in run 18. Its detailed route took 4,935 s, because other work shared the
machine. The top's routed database has no DRC marker.

``scripts/rc_correlation/run.sh`` (new) reads the top's global-route database and the extracted
SPEF of its routed database. For each of the 17,358 routed signal and clock nets it takes the
global route's length on each layer, the estimate's wire capacitance and the extracted wire
resistance and capacitance. A non-negative least-squares fit then gives each layer's resistance
and capacitance per um, so that the sum over a net's layers matches its extraction. M1 carries
no top wire and keeps the platform's value. The fitted table is ``flow/habanera_mcs/rc.tcl``,
written by the script with ``WRITE=1``, and the top's stages from global placement to the ECO
read it after the platform's file. ``set_wire_rc`` for signal and clock nets, which the
placement estimate reads, is each type's mean over its routed layers. The script stops on a
table it cannot read, on a layer fitted to zero and on wire on a layer that the platform lacks.

=====  ==========  ============  ==========  ============  ==========
Layer  Wire (um)   Platform R    Fitted R    Platform C    Fitted C
                   (kohm/um)     (kohm/um)   (fF/um)       (fF/um)
=====  ==========  ============  ==========  ============  ==========
M2     96,584      0.0462        0.0389      0.185         0.155
M3     53,308      0.0363        0.0362      0.154         0.152
M4     71,681      0.0203        0.0217      0.189         0.161
M5     38,183      0.0193        0.0172      0.172         0.156
M6     29,765      0.0119        0.0139      0.176         0.190
M7     42,021      0.0125        0.0132      0.147         0.117
=====  ==========  ============  ==========  ============  ==========

The estimate's wire capacitance, summed over each type of net, against the extraction::

    type      nets  estimate/extracted C  after fit  fitted/extracted R
    signal   17096                 1.128      1.002               0.901
    clock      262                 1.244      1.078               0.752

Clock nets keep 8% too much capacitance, because their roots run at double spacing and the
layer values are shared by both types. The fitted resistance falls short of extraction by 10% on
signal and 25% on clock nets, which the fit cannot place on a layer because vias count in the
extracted resistance. The estimate's reduced networks give no resistance to compare.

Hold from global route to routed wires
--------------------------------------

``make hold-correlation`` on the baseline's databases, first as the flow read them (platform
values) and then with the fitted table in the global-route estimate, on the same routes::

    platform values: endpoints below 35 ps in both 1624; routed minus global-route slack
    median -0.8 ps, mean -0.8 ps, least -22.4 ps
    fitted values:   endpoints below 35 ps in both 1665; routed minus global-route slack
    median -0.4 ps, mean -0.0 ps, least -30.7 ps

    startpoint -> endpoint                   global  routed  launch    data capture
    platform  scan_in[11] -> u_chan_2/scan_in[3]   56.0     7.0   -18.7   -33.6    -9.8
    fitted    scan_in[11] -> u_chan_2/scan_in[3]   32.8     7.0   -11.5   -18.4    -4.1

With run 19's allowance the baseline routes with no hold miss (worst +2.1 ps at FF), so few
partition pins fall below the study's 35 ps limit. On those that do, the scan inputs into
partitions, the loss from global route to routing falls from up to 49 ps to up to 26 ps: the
launching clock's change from -18.7 to -11.5 ps and the long wire's from -26 to -34 ps to -11 to
-18 ps. The top's own input paths lose about as much as before. The paths into partition pins
keep a difference of up to 26 ps, so the allowance at the partitions' clock pins falls from 30 to
26 ps (``partition_pin_hold_extra``), and no smaller value was tried.

The top with the fitted values
------------------------------

The top was rebuilt from its floorplan to global route on the baseline's partition
(``make build/habanera_mcs/8_global_route.odb NUM_CORES=8`` at commit ``19c2856``). Figures at the
global-route stage, against the baseline's:

=================================  ==========  ==============
Figure                             Baseline    Fitted values
=================================  ==========  ==============
placed cells after placement       13,184      12,754
hold buffers, clock-tree stage     1,717       1,788
hold buffers, global-route stage   1,330       301
placed cells after global route    16,607      16,263
setup at SS                        +35.5 ps    +36.7 ps
hold at FF                         +20.1 ps    +0.4 ps
``mclk`` skew at SS                118.8 ps    114.3 ps
=================================  ==========  ==============

The lower capacitance takes 430 repair buffers out of placement and most of the hold buffers out
of the global-route stage, whose extra allowance now adds far less. The stage's second hold
repair reached +20.0 ps, and the incremental reroute after it left three hub input paths into
the ingress registers at +0.4 to +1.0 ps (``l2_3_req_data[30]``); the ECO stage repairs hold on
the extracted wires. This top was not routed; release 1.1 (run 24) is the first routed top with
the fitted values.

Not run
-------

The fit was made on one routed top and read back on the same routes, so its error on another
placement is not known. The baseline top was not taken through the ECO stage. No allowance
smaller than 26 ps was tried.
