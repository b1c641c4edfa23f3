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

![yellowfin_gemv after the route clean-up, no route violation (top run 23)](runs/yellowfin_gemv/23-clean-routed.png)

**Status: not signed off.** The RTL, testbench, constraints and both levels' flows
are in, and CI (`make ci`) last passed from a clean clone at 9f570fa, the flow of top run 23 (exit 0, under 25 minutes). The partition
is routed with GDS and views, and its full sign-off is SIGNOFF PASS: all groups that
apply pass, among them gate simulation, equivalence, DRC, LVS, setup (+7.6 ps), hold
(+5.3 ps), data and clock slew and IR drop (partition runs 12 and 13; run again at 3374fcf and at 0271b4f with the same result, top run records 16 and 21). Its clock
trunk layer share (90.1%) still misses the 95% target, which the command does not
measure. The top is not signed off. Its latest full sign-off (top run 23, every group)
is of its route clean-up's database, on the floorplan of c32080d, placed and given
its tree by the flow of 5998ff1 (top run 22), and routed and repaired by the flow
of 9f570fa: the global routes of the route stage and of the ECO plan M6 over the
SRAMs with a second blockage that the detailed route does not see, and the ECO's
hold margin is 10 ps. The detailed route left 19 violations (run 22: 391), the
ECO's route 58 (619) after three restarts that stopped on pins without access
point, and the clean-up none. Routing, LVS and DRC now pass at the top, and hold
passes (+13.7 ps). Setup misses by 104.2 ps (187 endpoints, TNS -3.3 ns; run 22:
-60.0 ps) on the weight ports' long ECO-buffered wires across the south row to the
north partitions and the rotation's wires across the west SRAM pair, and 937 data
pins are over the slew limit (586), 446 of them the south copies' held nets. Flat,
insertion is 608.9 ps, skew 110.2 ps and clock transition 135.2 ps (top run record
23). Every miss is in `signoff/pending`, and `make signoff`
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
(108,407 um2, 1.600:1), and the band's logic strip of 32.4 um in place of 21.6 um
(top run 18, c32080d) makes it 433.782 x 271.080 um (117,589 um2, 1.600:1).

## Targets and results

| Target | Bar | Measured | Run, commit | Status |
|---|---|---|---|---|
| Throughput (locked goal) | at least 508 weights per cycle | 511.97 with the register stages of 21585e9 (511.95 before) | bench `+test=workload`, 4,096 x 4,096 3-bit layer, `signoff run --only design,bench` at fc2cbaf; top run 18 sign-off at 056dd09 (511.95) | met |
| Full rate from M = 32 | 512 S / (S + R) = 510.0 | 511.00 with the register stages (510.50 before) | bench `+test=rate`, same runs | met |
| Weight pin to partial-sum write | at most 9 core cycles | 9 (structural count) | `make check-latency` at 26d5093 | met |
| Buffer read to partition block register | at most 4 core cycles | 3 | `make check-latency` at 26d5093 | met |
| Coverage | 90% of lines and branches | partition 100% lines, 100% branches; top 99.6% lines, 99.5% branches | signoff coverage, partition sign-off of run 11 (0a98770); top run 17 sign-off at 5fb7b25 | met |
| Mutants | 26 of 30, 14 of 20 in control | partition 100% of the draw, 95% in control (survivor 103 argued in doc/verification.rst); top 96.7%, 90% in control (survivors argued in doc/verification.rst) | signoff mutants, partition sign-off of run 11; top run 17 sign-off at 5fb7b25 | met |
| Setup at SS, 1.06 GHz, aging derate | slack at least 0 | partition +7.6 ps; top -104.2 ps (run 23, clean route; 187 endpoints, TNS -3.3 ns), -60.0 ps (run 22), -179.3 ps (run 21); flat -129.4 ps (run 23), -89.7 ps (run 22) | partition sign-off of runs 12 (b8a1086) and 13; top run 23 sign-off (flow of 9f570fa) and `checks/flat_timing.sh` on it; run 22 (5998ff1), run 21 (de90ad2, 0697f73) | partition met, top open |
| Hold at SS (aged) and FF | slack at least 0 | partition +5.3 ps (worst of both modes and three corners); top +13.7 ps (run 23 sign-off), +5.3 ps flat at FF (run 23); -6.2 ps (run 22) | partition runs 12 and 13 sign-off; top run 23 sign-off and `checks/flat_timing.sh` on it; run 22 | met |
| Data transition at SS | at most 90 ps | partition 0 pins over; top 937 pins, worst 289.1 ps, 446 of them south copy pins (run 23, before the clean-up; 935); 586 pins, worst 342.3 ps (run 22) | partition runs 12 and 13 sign-off; top runs 23 and 22 sign-off | partition met, top open |
| Clock transition | at most 50 ps | partition 41.0 ps at TT; top no clock pin over at TT (runs 23 and 22 sign-off, 34.2 ps in run 22); flat 135.2 ps at SS at a leaf buffer's input in the channel (run 23, both databases), 136.5 ps (run 22) | partition run 11 sign-off; top runs 23 and 22 sign-off and `checks/clock_tree_flat.sh` on them | partition met, top met at sign-off on an unfinished route, open flat |
| Clock trunk layers | at least 95% of trunk wire on M5/M6 (partition), M6/M7 (top) | partition 90.1% (pin climbs alone take 5.6%; partition run record 11); top 92.6% (run 23: 161.2 um on M4, 147.4 um on M5 of 5,960.6 um), 92.7% (run 22) | partition runs 11 and 13, top runs 23 and 22, `scripts/clock_layers.tcl` | open |
| Insertion from the corner pin, flat | at most 600 ps | 608.9 ps flat (run 23, at the return stage), 615.6 ps (run 22); partition alone 221.5 ps at SS | `checks/clock_tree_flat.sh` on top runs 23 and 22; partition run 11 sign-off | open |
| Skew, flat | at most 100 ps | 110.2 ps flat (run 23), 112.4 ps (run 22); partition alone 45.6 ps | `checks/clock_tree_flat.sh` on top runs 23 and 22; partition run 11 sign-off | open |
| SLVT share | at most 32% of cells | 0.0% at both levels | `make check-slvt_share` at 26d5093 | met |
| Partition utilization | 48% at placement | 47.8% placed | `make check-floorplan_sizes` at 2896655 | met |
| Top channels | at most 12 um | 10.85 um (widest) | `make check-floorplan_sizes` at 2896655 | met |
| Static IR drop | 2.0% top, 0.5% partition | partition 0.35% (worst net) at 54.75 mW (workload activity, TT); top 1.45% at 267.0 mW for all levels (run 23), 1.45% (run 22) | partition runs 12 and 13 sign-off; top runs 23 and 22 sign-off | met |
| DRC and LVS | clean | partition DRC 0, LVS pass; top run 23 after the clean-up: routing, DRC (on the deck's 247 sampled windows of 1,232) and LVS pass; before it 58 route rule violations, 5 DRC markers and 10 LVS shorts; run 22: 684, 90 and 23 | partition runs 12 and 13 sign-off; top run 23 sign-off (build/signoff/top23c) and run 22 | met |
| Cells | about 124,000; ceilings 52,000 per partition, 40,000 top | partition 27,186 synthesized; top 51,036 synthesized, 51,447 with a broadcast copy for each partition (10,661 flip-flops), 56,121 with the register stages and the 8-beat result FIFO (11,553 flip-flops) | partition run 08, top runs 06, 15 (e3d716e) and 21 | see note |
| SRAMs | 21 | 21 (5 at the top, 4 per partition) | top run 06 | met |

The top's synthesized count (51,036) is above its planned 20,000: the rotation
pipeline, the crossing and result FIFOs and the duplicated broadcast registers hold
about 9,400 flip-flops, and ORFS synthesis without ABC maps to small cells. It is the
corrected planned size of the top. With the partitions, the design is about 160,000
cells.

Known weaknesses, beside the misses above:

- The top's route is clean only after the clean-up stage: run 23's fourth ECO
  route restart ended at 58 violations, most over the first west SRAM on M6,
  where the rotation's two halves cross the west SRAM pair, and
  `make top-route-clean` routed them away in seven iterations (top run record
  23, sections 4 and 10). The ECO's route and each restart stop on a new pin
  without access point (DRT-1231) in their third iteration; run 23 needed four
  restarts.
- The south copies' nets stay held from repair through the ECO with the
  detailed route's wires; 446 of their partition pins are over the slew limit
  (worst 256.3 ps, top run 23; 182.0 ps in run 22). A larger driver does not help: the slew is the
  wire's (top run record 22, section 2).
- Leaf buffers of the register tree in the channel (for the control and return
  stages) hang on nets from the band that cross a north partition: 136.5 ps of
  transition at SS flat (top run 23).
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
checks). Its top runs `flow/yellowfin_gemv/close_route.sh`, which chains the top's
stages with the records' thread counts: the ECO, the ECO route's restarts after a stop
on a pin without access point, the route clean-up of a restart that ends with
violations, and the views from the last database that ended clean (named in
`build/yellowfin_gemv/final_source.txt`).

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
