# Habanera-MCS

Habanera-MCS is the GDDR6 command scheduler of one GPU memory partition. It takes 128-byte
line requests from four L2 slices, hashes each to one of eight 16-bit channels, queues them per
bank and row, and issues one row and one column command per channel per cycle at 875 MHz. It is
built in ASAP7 as an always-on top (`habanera_mcs`) and eight copies of a channel scheduler
partition (`mcs_channel`) on a switched supply, with 16 SRAM macros.

![Top level, final database of run 10](runs/img/habanera_mcs_final_10.png)

The design is **not signed off**. The table gives the targets against the latest measured
results and the run that measured each. Runs 7 and 10 are the latest databases of the partition
and the top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `mclk` | 875 MHz at SS, 0.63 V, 100 C, 5% OCV | partition +31.0 ps (sign-off); top +46.6 ps (sign-off), +31.0 ps in flat timing | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 10](runs/10-top-grid-slew-clock.rst) |
| Hold at SS and FF | no negative slack | partition +17.3 ps (SS), +12.3 ps (FF), sign-off; top +16.7 ps (sign-off); flat timing +12.4 ps, and +22.8 ps from the top into a partition | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 10](runs/10-top-grid-slew-clock.rst) |
| Routing, DRC and LVS | no overflow, no DRC marker, kit DRC clean, LVS clean | partition clean (run 7); top run 10 failed routing and lvs on two flow faults fixed since (commit `a132d05`), kit DRC of run 10 not finished when this was written | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 10](runs/10-top-grid-slew-clock.rst) |
| Slew | at most 0.32 ns | partition 56 pins over at SS, worst 0.375 ns (run 7); top 4 pins at SS, all `l2_*_req_ready`, worst 0.4285 ns (run 10) | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 10](runs/10-top-grid-slew-clock.rst) |
| Clock slew | at most 60 ps at TT | partition pass (run 7); top pass (run 10) | [run 10](runs/10-top-grid-slew-clock.rst) |
| Column-command share, sustained workload | at least 85% | 80.3% (least channel, sign-off bench at commits `16660d1` and `7c92ed9`; 80.6% at commit `02c00c3`); 72% at the RTL of runs 7 to 10 | sign-off bench |
| L2 port to command port, idle channel, row open | at most 12 cycles | 7 | sign-off bench |
| Die area | partition at most 9,000 um2, top at most 100,000 um2 | 8,968 um2 (90 x 99.648 um); 99,718 um2 (400 x 249.296 um) | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 10](runs/10-top-grid-slew-clock.rst) |
| Partition size | 35,526 placed cells, planned from run 7 | 35,526 placed cells, 32,031 synthesized | [run 7](runs/07-partition-grid-and-vt-eco.rst) |
| Top size | 13,689 placed cells, planned from run 8 | 15,785 placed cells (no taps, fill or partitions), of which about 2,100 more hold buffers than run 8 | [run 10](runs/10-top-grid-slew-clock.rst) |
| Static IR drop | 2.0% top, 0.4% partition at the workload's power | partition 0.22% (run 7); top VDD_SW 1.52%, VDD 0.46%, VSS 1.33% (run 10) | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 10](runs/10-top-grid-slew-clock.rst) |
| Power | | partition 20.0 mW on the workload (run 7); top 6.0 mW besides the partitions (run 10) | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 10](runs/10-top-grid-slew-clock.rst) |
| SLVT share | at most 32% of cells | partition 0.8%; top 1.0% | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 10](runs/10-top-grid-slew-clock.rst) |
| Bench | every run passes; 90% line and branch coverage; 26 of 30 mutants | 16 runs pass at the top and 15 at the partition; 100% lines and branches at both levels; partition 30 of 30, top 27 of 30 (sign-off and CI at commit `02c00c3`; the top's bench, coverage and mutants and the partition's coverage again at commit `16660d1`, with the same results; the top's bench and coverage pass again at commit `7c92ed9`, whose mutants did not finish) | sign-off bench |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `channel/` the partition, `top/` the always-on top, `lib/` the SRAM, clock-gate, synchronizer and clamp wrappers, `sim/` the project's model of the SRAM macro |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the request lists |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `upf/` | power intent |
| `flow/` | the Yosys and OpenROAD flow, one script per stage |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table, run records and layout pictures |
| `scripts/` | the project's own checks |
| `tests/` | directed tests of the project's own models |

## Tools

The flow needs the tools of the ASAP7 flow machine: Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
Sign-off is the machine's `signoff` command, which this project needs and does not contain. Only
its verdict SIGNOFF PASS counts as signed off. The Murphi models need the Debian package
`rumur`.

## Building and testing

The test command is `make test`. It runs, as CI does:

- `signoff run --only lock,design,bench,coverage,mutants` at the top and
  `lock,design,bench,coverage` at the partition,
- the SRAM model's directed test,
- the bench tests of the design review's cases C1 to C8 and D1 to D8 against their listed
  outcomes (`make review-tests`, see the design review),
- the partition's flow through global placement, which stops on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected supply pin,
- the floorplan check (`scripts/check_floorplan.tcl`) on that database,
- `signoff run --early` on the partition's placed database and on the top's synthesized netlist.

Other targets:

| Target | What it builds |
|---|---|
| `make place` | both levels through placement, with the partition's abstract and timing views |
| `make chan-final`, `make top-final` | one level through routing, the ECO stage on the routed database, and its final database, GDS, SPEF and views |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, copied from the final results without rebuilding any stage, with the constraints resolved for the integrator's timer, then checked |
| `make handoff-check` | the hand-off checks alone: views and their top names, SDC read in sta against the netlist, UPF against the netlist (`CHECKS=views` for the quick one) |
| `make -j2 signoff` | both levels built, `signoff run` on the partition (beside the top's flow) and on the top, the project's own checks below, then `make handoff`; `SIGNOFF_ARGS` passes `--record`, or `--release` once the figures it compares are recorded (the command refuses both together), `CHAN_SIGNOFF_JOBS` and `TOP_SIGNOFF_JOBS` set each level's cores |
| `make flat-timing` | setup and hold across the hierarchy in sta, both final netlists with every partition copy's parasitics, at SS and FF in both modes |
| `make measures` | placed instances, SLVT share, utilization, clock latency and skew, and the partition's pin order, from both final databases |
| `make size` | the size tables of the specification: cells by unit from a synthesis that keeps the unit boundaries, and placed cells by origin at every stage |
| `make reset-xsim-final`, `make power-xsim-final` | the four-state reset and power-down simulations on the final netlists |
| `make scan-sim`, `make reset-xsim`, `make power-xsim` | scan shift through every chain, four-state reset and power-down simulations |
| `make floorplan-check-top` | the floorplan check of the placed top (bump columns, hub pin order) |
| `make ir-maps` | a drop map of each top-level rail from the top's sign-off folder, held to sign-off's worst figures (`IR_SIGNOFF`, `IR_RUN`) |
| `make model` | the two Murphi models (outside CI) |
| `make clean` | removes the build folders |

`NUM_CORES` (default 8) pins the thread count, so that runs repeat exactly. Results go to
`build/`, which may be a link to a cache folder.

## Open items

Every known miss stands in `signoff/pending` with its figure. Run 10 rebuilt the top on run 7's
partition and fixed four of run 8's misses: the switched rail's drop (2.38% to 1.52%), the clock slew at
one pin (a leaf that the tree builder had spread over 92 um), the hold miss in flat timing (the
partition's views carried no derate on their own tree), and the final-netlist bench from a random
start (an RTL check enabled too early). Its output slew fell from 47 pins to the four
`l2_*_req_ready` pins, whose BUFx2 drivers face about 110 um of wire that no repeater can break.
Placement now gives every hub output a BUFx12f driver (commit `869021b`), which no run has
tested yet. Run 10 also showed two faults of its own flow, a short between `VDD` and `VDD_SW`
in the new grid and router patches lost between two ECO rounds, so its routing and lvs checks
failed; both are fixed in the flow (commit `a132d05`) but not rerun.

The partition still misses slew on 56 routed pins (run 7). Repairing them on the routed
database (run 9) mended every net, but the full reroute that it costs did not converge and was
stopped. The partition's flow now repairs with a 15% margin before routing and builds larger,
tighter clock clusters (commit `45cada7`), not yet run. Because the RTL has changed since (below),
both levels need a full run from synthesis, and that run is the next step toward sign-off.

## RTL since the freeze

The RTL was frozen at commit `f16df7a`, and runs 7 to 10 were built from it. Four changes have
come since, each with its reason named in its commit:

- The partition's RTL checks wait for a reset held on two edges before they judge (commit
  `5b68181`). It fixes the final-netlist bench of the top from random start 2. The change touches
  only assertions and the flops that enable them, but a synthesis of the changed files maps the
  partition to a different netlist, so the next partition run starts from synthesis.
- A read credit can be spent in the cycle it arrives, and `PHASE0.wr_high` resets to 64 instead
  of 32 (commits `905fad9` and `33e699b`). They raise the sustained workload's least column share
  from 72.0% to 80.6% in sign-off's bench, against 85%. The partition grows by 24 synthesized
  cells. No layout has been built from them yet.
- A phase ends at a watermark or limit only after its own first column command, and a phase
  started by write age or read starvation serves the requests of its direction queued at its
  start (commit `16660d1`, design review cases C3 and C5). A read phase started by starvation
  could end after its first read while writes kept arriving, and with both watermarks equal a
  write phase ended in its first cycle. Sign-off's bench gives 80.3% for the least column share.
  A synthesis of the phase module alone gives 589 cells against 440 (54 flops against 45). No
  layout has been built from it yet.
- The top counts each channel's reads held in the hub, and a power-up after a `pwr_good` fault
  keeps the channels in reset until the hub has returned all of them (design review case C2).
  `STATUS.reads_pending` shows the channels that wait. The partition is unchanged, and the top's
  synthesis grows by 64 flops, from 10,357 to 11,231 cells (`make top-synth` at commits `faf20ca`
  and `7c92ed9`).

A review of the changed rules by concrete cases (design review cases C1 to C8) found two high
faults that the changes did not cause, and both are fixed as above. A read phase started by
starvation could end after one read while writes kept arriving (C3), and a `pwr_good` fault could
leave the hub holding credits that the restarted channels counted again (C2).

A review of these fixes by the same method (design review cases D1 to D8) found eight more
cases, none fixed yet. Three fail their bench tests: the delay of a phase turn is not stated (D1),
`rd_starve` and `wr_age` of 0 reduce a busy channel to single commands (D6), and a stray credit
pulse with no read in the hub still reaches the partition, which can then overfill the hub and
never finish a drain (D7). The other five pass their tests and are open in the wording of the
specifications.
