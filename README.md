# Habanera-MCS

Habanera-MCS is the GDDR6 command scheduler of one GPU memory partition. It takes 128-byte
line requests from four L2 slices, hashes each to one of eight 16-bit channels, queues them per
bank and row, and issues one row and one column command per channel per cycle at 875 MHz. It is
built in ASAP7 as an always-on top (`habanera_mcs`) and eight copies of a channel scheduler
partition (`mcs_channel`) on a switched supply, with 16 SRAM macros.

![Top level, final database of run 8](runs/img/habanera_mcs_final_8.png)

The design is **not signed off**. The table
gives the targets against the latest measured results and the run that measured each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `mclk` | 875 MHz at SS, 0.63 V, 100 C, 5% OCV | partition +31.0 ps (sign-off); top +11.0 ps (sign-off), and +11.0 ps in flat timing | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 8](runs/08-top-second-pass.rst) |
| Hold at SS and FF | no negative slack | partition +17.3 ps (SS), +12.3 ps (FF), sign-off; top +13.8 ps (SS), +4.7 ps (FF), sign-off; flat timing -1.3 ps at FF on a path into a partition | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 8](runs/08-top-second-pass.rst) |
| Routing and DRC | no overflow, no DRC marker, kit DRC clean | partition clean in sign-off (routing, drc, lvs); top clean in sign-off (routing, drc, lvs) | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 8](runs/08-top-second-pass.rst) |
| Slew | at most 0.32 ns | partition 56 pins over at SS, worst 0.375 ns (sign-off); top 47 pins over at SS, worst 0.437 ns (sign-off) | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 8](runs/08-top-second-pass.rst) |
| Column-command share, sustained workload | at least 85% | 72 (least channel) | sign-off bench, run 7 |
| L2 port to command port, idle channel, row open | at most 12 cycles | 7 | sign-off bench, run 7 |
| Partition size | 35,526 placed cells, planned from run 7 | 35,526 placed cells, 32,031 synthesized | [run 7](runs/07-partition-grid-and-vt-eco.rst) |
| Top size | 13,689 placed cells, planned from run 8 | 13,689 placed cells (no taps, fill or partitions) | [run 8](runs/08-top-second-pass.rst) |
| Static IR drop | 2.0% top, 0.4% partition at the workload's power | partition 0.22% (sign-off); top VDD_SW 2.38%, VDD and VSS within the limit (sign-off) | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 8](runs/08-top-second-pass.rst) |
| Power | | partition 20.0 mW on the workload (sign-off); top 166.1 mW, of which 160.0 mW are the partitions (sign-off) | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 8](runs/08-top-second-pass.rst) |
| SLVT share | at most 32% of cells | partition 0.8%; top 0.6% | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 8](runs/08-top-second-pass.rst) |
| Bench | every run passes; 90% line and branch coverage; 26 of 30 mutants | 12 runs pass; 100% lines and branches at both levels; partition 30 of 30 (sign-off, run 7); top 27 of 30 (sign-off, run 8) | [run 7](runs/07-partition-grid-and-vt-eco.rst), [run 8](runs/08-top-second-pass.rst) |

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
| `make signoff` | both levels built, then `signoff run` on the partition and the top, then the project's own checks below |
| `make flat-timing` | setup and hold across the hierarchy in sta, both final netlists with every partition copy's parasitics, at SS and FF in both modes |
| `make measures` | placed instances, SLVT share, utilization, clock latency and skew, and the partition's pin order, from both final databases |
| `make size` | the size tables of the specification: cells by unit from a synthesis that keeps the unit boundaries, and placed cells by origin at every stage |
| `make reset-xsim-final`, `make power-xsim-final` | the four-state reset and power-down simulations on the final netlists |
| `make scan-sim`, `make reset-xsim`, `make power-xsim` | scan shift through every chain, four-state reset and power-down simulations |
| `make floorplan-check-top` | the floorplan check of the placed top (bump columns, hub pin order) |
| `make model` | the two Murphi models (outside CI) |
| `make clean` | removes the build folders |

`NUM_CORES` (default 8) pins the thread count, so that runs repeat exactly. Results go to
`build/`, which may be a link to a cache folder.

## Open items

Every known miss stands in `signoff/pending` with its figure. Runs 7 and 8 are the first full pass
of both levels with the committed flow: synthesis to GDS and views, a whole `signoff run --record`
at each level, and the project's own checks. The partition's run passed 26 checks and failed
only slew on 56 routed pins (worst 0.375 ns against 0.32 ns). The top's run failed slew on 47
pins, mostly the output buffers ahead of its ports (worst 0.437 ns), and the final netlist's
bench from one of its three random starts. That miss was in the partition's RTL checks, which a
one-edge reset at the start of simulation had enabled over a free-slot bitmap that no reset had
reached. The checks now wait for a reset held on two edges, and the gatesim check alone, rerun
on run 8's netlists, passes 24 of 24 items. Flat timing misses hold by 1.3 ps at FF on a path into a partition that the top, timed with the partition's view, puts at +4.7 ps, the top's switched rail drops 2.38% against 2.0%, and one clock pin at the top sees 87 ps of slew against 60 ps at TT.
The sustained workload's column share is 72% against 85%. The planned sizes are now those
measured in runs 7 and 8, since the first estimate of 24,000 cells per partition was far too low.

Both slew misses most likely have one cause in the flow, not yet tested by a run: placement and global route repair slew on
estimated parasitics with no margin, and the ECO stage, which reads the routed parasitics,
repairs slew only when timing fails. Setup after routing was met at both levels only by the ECO
stage's swap of LVT cells to their SLVT twins, which changes no wire.

## RTL since the freeze

The RTL was frozen at commit `f16df7a`, and runs 7 to 10 were built from it. Two changes have
come since, each with its reason named in its commit:

- The partition's RTL checks wait for a reset held on two edges before they judge (commit
  `5b68181`). It fixes the final-netlist bench of the top from random start 2. The change touches
  only assertions and the flops that enable them, but a synthesis of the changed files maps the
  partition to a different, equivalent netlist, so the next partition run starts from synthesis.
- A read credit can be spent in the cycle it arrives, and `PHASE0.wr_high` resets to 64 instead
  of 32 (commits `905fad9` and `33e699b`). They raise the sustained workload's least column share
  from 72.0% to 80.6% in sign-off's bench, against 85%. The partition grows by 24 synthesized
  cells. No layout has been built from them yet.

A review of the changed rules by concrete cases (design review cases C1 to C8) found two high
faults that the changes did not cause and that are not yet fixed: a read phase started by
starvation can end after one read while writes keep arriving (C3), and a `pwr_good` fault can
leave the hub holding credits that the restarted channels count again (C2).
