# Yellowfin-GEMV

Yellowfin-GEMV is the weight GEMV engine of an automotive LLM decode accelerator. It
multiplies a matrix of 2- or 3-bit incoherence-processed weight codes by an INT8
activation vector that it rotates on chip (seeded sign flip, 64-point Walsh-Hadamard
transform, rounding to 10 bits), at 512 weights per core cycle. It is built on ASAP7 at
1.06 GHz as two levels: the top `yellowfin_gemv`, which holds the ingress, rotation,
five-SRAM activation buffer, sequencer and result merger, and the hardened partition
`gemv_partition`, placed four times, each with two 64-lane row units and four
partial-sum SRAMs.

![gemv_partition after detailed routing (run 11 of the partition)](runs/gemv_partition/11-routed.png)

![yellowfin_gemv, unfinished ECO route (top run 17)](runs/yellowfin_gemv/17-routed.png)

**Status: not signed off.** The RTL, testbench, constraints and both levels' flows
are in, and CI (`make ci`) last passed from a clean clone at fefc626, the commit of top run 17's record (exit 0, about 20 minutes). The partition
is routed with GDS and views, and its full sign-off is SIGNOFF PASS: all groups that
apply pass, among them gate simulation, equivalence, DRC, LVS, setup (+7.6 ps), hold
(+5.3 ps), data and clock slew and IR drop (partition runs 12 and 13; run again at 3374fcf with the same result, top run record 16). Its clock
trunk layer share (90.1%) still misses the 95% target, which the command does not
measure. The top is not signed off. Its latest full sign-off (top run 17,
every group, at 5fb7b25) is of its ECO database with the route unfinished, on the
floorplan of e3d716e, where each partition has its own gated broadcast copy over its
pins. Since 740f641 each south copy drives its wire over the north partition from an
INVx8 that no repair buffers before the ECO, which took about 2,300 buffers out of the
band at placement. The ECO's route ended after its last iteration
(`TOP_ECO_ROUTE_ITERATIONS=5`, so that the sign-off ended inside the session) at 1,835
violations, against run 16's 4,428, with every net routed; 1,537 of them lie in one
20 x 20 um box under the first west SRAM, where the band's north-west traffic crosses
the drops to the north-west partition's block pins (top run record 17). The sign-off
passes 24 groups, hold among them (+1.4 ps at SS) and port skew; it reads setup
-302.7 ps (the north-west partition's drain flag to the result merger), 3,234 data
pins over the slew limit, 147 shorts, 262 DRC markers and a clock slew of 129.3 ps at
TT, all on that unfinished route. Every miss is in `signoff/pending`, and `make signoff`
has not been run as one command from a clean checkout: at the flow's present run
times (about 70 minutes for the partition, 50 to the top's global route, 60 for its
detailed route, 90 for the ECO and 40 for the sign-off) it does not fit in one working
session. The table below gives each target against its
measured figure and the run behind it; run records are under `runs/`.

RTL freeze: commit 851483e. Later RTL changes need a reason from a report, a review or
a failing test. The RTL changed once since, at 19d810b, for findings 13 to 15 of the
design review (a partial-sum read during a write of its word, an asynchronous reset
edge reaching the FIFO pointer, and a short core reset losing weight beats); see
`doc/design_review.rst`. It changed again at e3d716e, for the top's route: the
broadcast register has one copy for each partition, each on its own clock gate, in
place of one for each column, whose bits turned sideways over the mirrored north
row's pins (top run records 14 and 15); the outline did not change. It changed
again at 21585e9 and c689214, for the setup misses of top run 17 on the
partitions' drain returns and on the sequencer's controls to the partitions:
each group passes one more register at the top, and the result FIFO holds 8
beats, so that the drain still issues one step per cycle. With the review's changes the partition's outline at 48% utilization
grew from 187.002 x 65.610 um to 189.162 x 66.960 um, and the die from
394.092 x 246.240 um to 399.222 x 249.480 um (99,598 um2, 1.600:1; top run 06). The
taller strip under the SRAMs (top run 10) makes the die 416.502 x 260.280 um
(108,407 um2, 1.600:1).

## Targets and results

| Target | Bar | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput (locked goal) | at least 508 weights per cycle | 511.95 | bench `+test=workload`, 4,096 x 4,096 3-bit layer; partition sign-off of run 11 (0a98770) | met |
| Full rate from M = 32 | 512 S / (S + R) = 510.0 | 510.5 | bench `+test=rate`, same run | met |
| Weight pin to partial-sum write | at most 9 core cycles | 9 (structural count) | `make check-latency` at 26d5093 | met |
| Buffer read to partition block register | at most 4 core cycles | 3 | `make check-latency` at 26d5093 | met |
| Coverage | 90% of lines and branches | partition 100% lines, 100% branches; top 99.6% lines, 99.5% branches | signoff coverage, partition sign-off of run 11 (0a98770); top run 17 sign-off at 5fb7b25 | met |
| Mutants | 26 of 30, 14 of 20 in control | partition 100% of the draw, 95% in control (survivor 103 argued in doc/verification.rst); top 96.7%, 90% in control (survivors argued in doc/verification.rst) | signoff mutants, partition sign-off of run 11; top run 17 sign-off at 5fb7b25 | met |
| Setup at SS, 1.06 GHz, aging derate | slack at least 0 | partition +7.6 ps; top -302.7 ps (run 17, unfinished ECO route, all nets routed), -332.6 ps (run 16), -65.7 ps (run 14, 8,376 nets open); flat -280.7 ps (run 17) | partition sign-off of runs 12 (b8a1086) and 13; top run 17 sign-off at 5fb7b25 (ECO route ended after its sixth iteration with 1,835 violations) and `checks/flat_timing.sh` on it; runs 16 (3374fcf) and 14 (258acac) | partition met, top open |
| Hold at SS (aged) and FF | slack at least 0 | partition +5.3 ps (worst of both modes and three corners); top +1.4 ps (func and shift, SS), +5.3 ps (FF) (run 17); run 16: -6.0 ps (func, FF); flat +1.4 ps (SS), +4.4 ps (FF) (run 17) | partition runs 12 and 13 sign-off; top run 17 sign-off at 5fb7b25 and `checks/flat_timing.sh` on it; run 16 at 3374fcf | partition met, top met on an unfinished route |
| Data transition at SS | at most 90 ps | partition 0 pins over; top 3,234 pins, worst 558.2 ps (run 17); 4,665 pins, worst 821.6 ps (run 16) | partition runs 12 and 13 sign-off; top runs 17 and 16 sign-off | partition met, top open |
| Clock transition | at most 50 ps | partition 41.0 ps at TT; top 129.3 ps at TT (31 of 10,661 pins over, run 17), 79.6 ps (run 16); flat 266.1 ps at the south-west partition's tap input (run 17) | partition run 11 sign-off; top run 17 sign-off at 5fb7b25 and `checks/clock_tree_flat.sh` on it; run 16 at 3374fcf | partition met, top open |
| Clock trunk layers | at least 95% of trunk wire on M5/M6 (partition), M6/M7 (top) | partition 90.1% (pin climbs alone take 5.6%; partition run record 11); top 92.0% (run 17), 92.2% (run 16) | partition runs 11 and 13, top runs 17 and 16, `scripts/clock_layers.tcl` | open |
| Insertion from the corner pin, flat | at most 600 ps | 670.3 ps flat (run 17), 711.7 ps (run 16); partition alone 221.5 ps at SS | `checks/clock_tree_flat.sh` on top runs 17 and 16; partition run 11 sign-off | open |
| Skew, flat | at most 100 ps | 186.8 ps flat (run 17), 226.6 ps (run 16); partition alone 45.6 ps | `checks/clock_tree_flat.sh` on top runs 17 and 16; partition run 11 sign-off | open |
| SLVT share | at most 32% of cells | 0.0% at both levels | `make check-slvt_share` at 26d5093 | met |
| Partition utilization | 48% at placement | 47.8% placed | `make check-floorplan_sizes` at 2896655 | met |
| Top channels | at most 12 um | 10.85 um (widest) | `make check-floorplan_sizes` at 2896655 | met |
| Static IR drop | 2.0% top, 0.5% partition | partition 0.35% (worst net) at 54.75 mW (workload activity, TT); top 1.17% at 265.6 mW for all levels (run 17), 1.19% (run 16) | partition runs 12 and 13 sign-off; top runs 17 (5fb7b25) and 16 (3374fcf) sign-off | met |
| DRC and LVS | clean | partition DRC 0, LVS pass; top run 17: 1,897 route violations, 262 DRC markers, 147 LVS shorts and no open net; run 16: 4,511, 526 and 243 | partition runs 12 and 13 sign-off; top runs 17 and 16 sign-off | partition met, top open |
| Cells | about 124,000; ceilings 52,000 per partition, 40,000 top | partition 27,186 synthesized; top 51,036 synthesized, 51,447 with a broadcast copy for each partition (10,661 flip-flops) | partition run 08, top runs 06 and 15 (e3d716e) | see note |
| SRAMs | 21 | 21 (5 at the top, 4 per partition) | top run 06 | met |

The top's synthesized count (51,036) is above its planned 20,000: the rotation
pipeline, the crossing and result FIFOs and the duplicated broadcast registers hold
about 9,400 flip-flops, and ORFS synthesis without ABC maps to small cells. It is the
corrected planned size of the top. With the partitions, the design is about 160,000
cells.

Known weaknesses, beside the misses above:

- The top's ECO route has not converged on any floorplan: run 13's route plateaued
  near 2,200 violations after 16 iterations (top run record 14), run 16's was
  stopped at 4,428 after eight, and run 17's at 1,835 after six, 1,537 of them in
  one 20 x 20 um box under the first west SRAM (top run record 17). Why that box
  and not its mirror in the east column has been read from the reports' places
  only (through traffic under the west SRAMs across the north-west partition's pin
  drops) and not tested.
- The sequencer's control outputs (``layer_rows`` and the others) and the
  partitions' drain returns, which missed setup in run 17 (-245.5 ps and
  -302.7 ps), each pass one more register at the top since 21585e9. No layout
  has been run with these registers, so their slack and the placement of each
  control copy beside its partition are not yet known.
- The four gated broadcast copies take 1,300 to 2,100 more hold buffers in the tree
  stage than run 13's enables did, and the balance of their gated branches has been
  read on one path of a global-route estimate only (top run record 15).

- The retiming register after each reset synchronizer is a single flip-flop; a second
  stage would remove the residual metastability risk at one cycle of reset latency
  (`doc/top.rst`, section 8).
- The core domain's held reset, a scanned register, clears the ingress synchronizer
  during shift (`doc/integration.rst`, section 3).
- The bench cannot see the release edge of a reset at the ports; moving it by one
  edge passes every test (`doc/verification.rst`).
- A mutant draw with `--seed 2` left six survivors (14, 20, 91, 92, 95, 104) that have
  not been studied.
- Over a partition the global router offers 4 of M7's 9 tracks a gcell: it treats M7
  as a transition layer over the partition's M6 obstruction. The top raises M7 by half
  everywhere, so that elsewhere the router sees more M7 than there is (top run
  record 07).
- The top's tree leaves the registers behind clock gates early (232 ps against up to
  608 ps at SS, top run 06): the balancing pass does not reach gated branches.
- The partition's slew stage sizes up clock buffers, which moves its tree's balance a
  little, and routes the nets it touched again. Two buffers that the tree stage adds
  to long leaf nets were fed from a trunk net 90 um away, which no sizing fixed; the
  clock ECO stage now feeds them from a nearer trunk of the same level (partition run
  record 11). The tree stage still places such buffers without regard to their trunk.

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the reference model's own test (and its deliberate failure), the sign-off
command's lock, design, bench, coverage and mutant groups on the top level, the
partition's flow from synthesis through global placement with its checks (an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply stops it), the floorplan and scan target check with its fault case,
and `signoff run --early` on both levels.

Other targets: `make LEVEL=gemv_partition report` (partition through placement),
`make LEVEL=gemv_partition handoff` (partition to GDS, its final views and the early
views from its clock tree database, on which the top places, builds its tree and
routes), `make top-report` (top through placement), `make top-route` (top through
detailed route; its ECO and final stages read the partition's final views),
`make top-eco` (the ECO's repair and route on the routed database),
`make top-eco-route` (the ECO's route again from its repaired database, after a stop
on a pin without access point; `TOP_FINAL_SOURCE=eco_routed` then takes it, and
`TOP_FINAL_SOURCE=eco_route_violations` its database with violations, for a sign-off of an
unfinished route). `TOP_ECO_ROUTE_ITERATIONS` sets the last iteration of both routes,
15 unless given; `TOP_FINAL_SOURCE=eco_violations` takes the ECO's own database when its
route ends with violations.
`make checks` (the project's own target checks), `make bench` (the sign-off bench
groups alone) and `make signoff` (every level from the sources, the command and the
checks; not yet run from a clean checkout).

## Required tools

- `signoff`, the project's sign-off command (only its SIGNOFF PASS is signed off).
- OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with
  `read_slang`, Verilator, Icarus Verilog, KLayout, tclsh with tcllib, `jq`, Python 3.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (wrappers of the SRAMs, clock gate and synchronizers), `partition/`, `top/` |
| `sim/macros/` | Behavioural models of the two SRAM macros with their abstracts' pin names |
| `model/`, `tb/`, `tests/` | Reference model, top-level testbench, the model's test, fault cases |
| `constraints/` | SDC by level and mode, and the grade set-up script |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages per level |
| `checks/`, `scripts/` | The project's own target checks; floorplan, scan and clock-layer scripts |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `doc/` | Specification, interface, design review, floorplans, timing, verification, integration |
| `runs/` | Table of runs and a record of each run that decided something |
