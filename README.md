# Habanera-MCS

Habanera-MCS is the GDDR6 command scheduler of one GPU memory partition. It takes 128-byte
line requests from four L2 slices, hashes each to one of eight 16-bit channels, queues them per
bank and row, and on each channel issues a row command every two cycles and a column command
every cycle at 875 MHz. It is built in ASAP7 as an always-on top (`habanera_mcs`) and eight copies of a channel scheduler
partition (`mcs_channel`) on a switched supply, with 16 SRAM macros.

![Top level, final database of run 27](runs/img/habanera_mcs_final_27.png)

## Status

Version 1.3 is commit `df8207c`. Run 27 built it from a clean clone with one command,
`make -j2 signoff NUM_CORES=11 CHAN_SIGNOFF_JOBS=4 TOP_SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record`,
which rebuilt both levels from the RTL to GDS and the hand-off views and ran the sign-off command
at both levels and every project check, in 3 h 36 min on 15 cores with no hand step
([run 27](runs/27-release-1.3.rst)). `signoff run --release` then ran at both levels on that
build.

- The partition `mcs_channel` is **signed off**: SIGNOFF PASS with `--record` (28 checks) and
  with `--release` (29 checks); setup +21.6 ps, hold +9.6 ps at FF, as at 1.2.
- The top `habanera_mcs` is **not signed off**: SIGNOFF OPEN with `--record` (27 checks passed,
  open: sdc and goals) and SIGNOFF FAIL at `--release` (28 checks passed, record 18 of 18), on
  two items: the column-command share, 80.2% on the least channel against at least 85%, and the
  SDC check's judgement of the partitions' clock-pin uncertainty against `pclk`, a fault of the
  command for which `make pin-uncertainty` stands in and passed (setup +33.4 ps, hold +19.0 ps
  at FF, worst slew 0.3114 ns).

Version 1.3 changes this against 1.2:

- The top's SDC gives the partitions' clock pins `u_chan_*/clk` both a setup uncertainty (50 ps)
  and a hold uncertainty (20 ps), in both modes. At 1.2 they had a hold uncertainty alone, and
  since an uncertainty on a pin replaces the clock's for both checks there, the setup checks into
  the partitions' timing views ran with none. Each value is the clock's plus 5% of the
  partition's own tree, which its views carry without derate (`make partition-tree`: 282 ps at
  SS, 196 ps at FF).
- Sign-off's SDC check judges the pins' 50 ps against `pclk`'s least setup of 150 ps, though
  `mclk` alone reaches those pins. The item stands in `signoff/pending` as a fault of the
  command, and `make pin-uncertainty`, one of `make signoff`'s project checks, stands in for it.

The tag `v1.3` is set on `df8207c`, `v1.2` on `70941ff`, `v1.1` on `28efe9c` and `v1.0` on
`f533ff0`; each earlier version stays buildable from its commit. Tags may not reach the main
branch. The figures below are from run 27's sign-off unless the row names another run.

| Target | Limit | Measured |
|---|---|---|
| `mclk` setup | 875 MHz at SS, 0.63 V, 100 C, 5% OCV | partition +21.6 ps, top +33.4 ps (sign-off); +22.8 ps in flat timing |
| Hold | no negative slack at SS and FF | partition +9.6 ps, top +19.0 ps (sign-off, FF); +11.0 ps in flat timing |
| Routing, DRC and LVS | no overflow, no marker, kit DRC and LVS clean | pass at both levels |
| Slew | at most 0.32 ns | pass at both levels (partition worst 0.3175 ns, top 0.3114 ns) |
| Clock slew | at most 60 ps at TT | partition 50.9 ps, top 23.7 ps |
| Column-command share, sustained workload | at least 85% | 80.2% on the least channel (sign-off bench) |
| Row commands per channel | one per cycle | one every two cycles (design review case W1) |
| L2 port to command port, idle channel, row open | at most 12 cycles | 7 |
| Die area | partition at most 9,000 um2, top at most 100,000 um2 | 8,968 um2 (90 x 99.648 um); 99,718 um2 (400 x 249.296 um) |
| Static IR drop | 0.4% partition, 2.0% top | partition 0.22% (`VDD`) and 0.21% (`VSS`); top 0.39% (`VDD`), 1.21% (`VDD_SW`) and 1.26% (`VSS`) with every partition's current |
| Size | 35,526 placed cells in the partition, 13,689 at the top, 297,897 in all | partition 35,235; top 16,780 and 298,660 in all |
| Power on the workload | | partition 19.0 mW; top 158.1 mW |
| SLVT share | at most 32% of cells | partition 0.5%, top 1.0% |
| Bench | every run passes; 90% line and branch coverage; mutants | 15 runs pass at the partition and 16 at the top; 100% lines and branches at both levels; mutants caught 97% at the partition (29 of 30, and 20 of 20 of the control draw) and 90% at the top (27 of 30, and 19 of 20) |
| Netlist simulations | scan shift, four-state reset and power sequence, gate-level bench | all pass: scan shift through 36 chains, reset and power sequence on the synthesized and final netlists, gate-level bench 24 of 24 runs at both levels |
| Hand-off | views, SDC and UPF of both levels | pass: 21 views, the SDC of both levels and the UPF |

## Open items

Every open item of sign-off stands in `signoff/pending` with its figure, its cause and its
attempts. The items below it come from the project's own checks, runs and reviews.

- Column-command share: 80.2% on the least channel against 85% at version 1.3, as at 1.2 (80.3% at 1.1). Six attempts in all have missed
  it. The bounded yield of version 1.1 reached 82.7% in sign-off's bench and was not kept. The
  read-credit loss (about 6%) and the turnarounds (about 3.3%) do not depend on the picker.
- A review by cases of the write batch (design review cases F1 to F9) found seven faults that
  need a change of rule or RTL, one of them high: at `row_wait` 1 a rescue can close a row
  before its first command and livelock a batch (F1). None has a bench test yet.
- Sign-off's mutants check still counts top mutants 19, 27, 29 and 109 as survivors. The limits
  bench, which `make review-tests` runs but sign-off does not, catches 27. Formal runs show that
  19, 29 and 109 change no output, each under an assumption that is checked in simulation or
  argued and not proved ([run 23](runs/23-top-mutants.rst)).
- With 1.0's rules a write can be held about 2,000 cycles by single reads to another row of its
  bank at `wr_high` 3 and `wr_low` 2, because every ACT restarts the `row_wait` count of the
  waiting list (column-share record, attempt 4). No limit of the specification is broken, but
  the wait is not bounded by `row_wait`.
- The paths from scan inputs and top registers into partition pins still read up to 44 ps less
  hold routed than at global route (`make hold-correlation` on run 24); the allowance of 26 ps
  and the 20 ps margin cover it in run 24.
- The top's setup is +33.4 ps (run 27), on the path from the address map of port 0
  (`map_ch1[25]`) to the partition request register `chan_req_data[272]`, a static register
  that is timed as a single-cycle path.
- Sign-off's SDC check stays open at the top on the uncertainty of the partitions' clock pins,
  a fault of the command that `make pin-uncertainty` stands in for (`signoff/pending`). The
  top of version 1.2, which timed setup into the partitions with no uncertainty, was not timed
  again; in run 27 the worst setup into a partition pin is +317.5 ps with 50 ps, so the
  lost 35 ps is not known to have hidden a miss.
- The ECO's input port buffers stand about 107 um above the L2 data pins (77 nets in run 27,
  71 in run 26).
- The L2 data pins of the top lie on the south edge, up to 200 um from their ingress registers,
  and the partitions leave no site near them; the placement of the ingress registers was not
  changed.
- The partition's hold at FF is +9.6 ps, against +12.2 ps at 1.0, and its clock slew 50.9 ps
  against 40.1 ps. Neither change was studied.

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

- `signoff run --only lock,design,bench,coverage,mutants` at the top and at the partition,
- the SRAM model's directed test,
- the bench tests of the design review's cases C1 to C8, D1 to D8 and E1 to E10 against their
  listed outcomes (`make review-tests`, see the design review), with `review_e5_batch` in the
  bench top `tb/mcs_phase_tb.sv`, the top's timer and APB reset runs in `tb/mcs_limits_tb.sv` and
  the list model's yield trace in `tb/mcs_policy_tb.sv`,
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
| `make pin-uncertainty` | the clock uncertainty at the partitions' clock pins in both modes of the top's SDC: both checks given, at least `mclk`'s least values, and `mclk` alone reaching the pins in the top's final database; it stands in for sign-off's check of that uncertainty (`signoff/pending`) |
| `make partition-tree` | `mclk` arrival behind the partition's clock port at SS and FF, each corner in a session of its own, at every register and at those that capture from inputs or launch to outputs |
| `make clock-spread` | `mclk` arrival at the top's spine registers, hub port registers and partition clock pins |
| `make hold-buffers` | the partition's hold buffers of each stage, charged to the class of endpoint they serve |
| `scripts/rc_correlation/run.sh` | fits the top's layer resistance and capacitance to the extraction of its routed database and writes `flow/habanera_mcs/rc.tcl` with `WRITE=1` |
| `scripts/formal/run.sh` | the formal runs of the top mutants that no test can reach |
| `make hold-correlation` | a study, not a check: hold at FF on the top's global-route database against its routed database, endpoint by endpoint, each change split into launching clock, data path and capturing clock (`build/hold_correlation/summary.txt`) |
| `make model` | the two Murphi models (outside CI) |
| `make clean` | removes the build folders |

`NUM_CORES` (default 8) pins the thread count, so that runs repeat exactly. Results go to
`build/`, which may be a link to a cache folder.

## RTL history

The RTL was frozen at commit `f16df7a` for runs 7 to 10. Run 12, the first build for version
1.0 (commit `8c9a48c`), held two changes made since, each with its reason named in its commit:

- The partition's RTL checks wait for a reset held on two edges before they judge (commit
  `5b68181`). It fixes the final-netlist bench of the top from random start 2.
- A read credit can be spent in the cycle it arrives, and `PHASE0.wr_high` resets to 64 instead
  of 32 (commits `905fad9` and `33e699b`). They raise the sustained workload's least column share
  from 72.0% to 80.6% in sign-off's bench, against 85%.

Two more changes came after run 12, and run 13 is the first layout built from them:

- A phase ends at a watermark or limit only after its own first column command, and a phase
  started by write age or read starvation serves the requests of its direction queued at its
  start (commit `16660d1`, design review cases C3 and C5). A read phase started by starvation
  could end after its first read while writes kept arriving, and with both watermarks equal a
  write phase ended in its first cycle. Sign-off's bench gives 80.3% for the least column share.
  A synthesis of the phase module alone gives 589 cells against 440 (54 flops against 45).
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
cases. Two of them are fixed in the top's RTL, with the partition unchanged, and their bench
tests now pass:

- A stray credit pulse with no read in the hub is dropped on its way to the partition as well as
  in the top's count, so the partition can no longer overfill the hub and leave a drain
  unfinished (D7, commit `c12e95d`). The credit path keeps its latency.
- `PHASE1.rd_starve` and `wr_age` store 64 when a smaller value is written, because limits of 0
  reduced a busy channel to single commands (D6, commit `2f74fb5`).

D1 still fails its bench test, since the delay of a phase turn is not stated. The other five pass
their tests and are open in the wording of the specifications. The top's synthesis of the fixed
RTL has 11,004 cells against 11,231 before, with the same flops (`make top-synth` at commits
`2f74fb5` and `066aa59`). Run 13 built the layout of both levels from these fixes.

Version 1.1 changes the RTL in one place. A write phase that starts while a request waits for a
row-group entry serves a batch of the writes queued then (commit `178e749`, design review case
E5). Sign-off's bench gives the same 80.3% at both levels, and the partition synthesizes to
32,903 cells against 32,559 (runs 24 and 18).

Version 1.2 changes the top's RTL in one place. After an `mclk` reset the APB bridge raises
`link_up` only once the slave's synchronized copy of it reads low and the request has then read
low for three cycles (commit `a0d92f0`). A write cut by a reset of 1 to 6 `mclk` cycles could end
with `apb_pslverr` and still be performed (89 of 688 writes of the bench test `apb_cut` on the old
RTL, none on the new). The partition's netlist is unchanged, the top synthesizes to 10,887 cells
against 10,996, and sign-off's bench gives 80.2% for the least column share (run 25).

Version 1.3 does not change the RTL; it changes the top's SDC only (run 27).
