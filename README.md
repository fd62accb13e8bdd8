# Yellowtail-SDE

Yellowtail-SDE is the sparse inverted-index scoring engine of a retrieval
accelerator.  One engine scores a learned sparse query, term at a time,
against a 16,384-document window held as eight shards, skips posting blocks
whose bound falls below the running top-32 threshold, and returns the 32 best
documents.  The top level `yt_engine` holds the term table, a fetch arbiter on
a 512-bit AXI4 read port, the global top-32 merger and an AHB-Lite register
port, around eight copies of the hardened scoring slice `yt_slice` (eleven
SRAMs each, 88 in all).  The target is ASAP7 at 1.125 GHz at the slow corner
(SS, 0.63 V, 100 C).

![yt_engine after its sixth ECO round (run p12d), GDS with its eight slices, notch at the north-east](runs/yt_engine_layout11.png)

The design is **not signed off**.  Release 1.0 is commit 0faea4d: `make
signoff` at that commit (run rel20, `runs/release.rst`) ran in a fresh
clone whose build folder held the routed databases of slice run s5e2 and
engine run p12d, with the layout steps of both levels left out (`make -j3
-o layout-slice -o layout-engine signoff JOBS=5`); it built the late
change anew, ran the whole `signoff run` of all three layouts, the
project's own checks and the hand-off views.  A rebuild of both levels
from an empty build folder has not run to its end.  In that run the slice is
`SIGNOFF PASS`; the engine (run p12d, six ECO rounds, `runs/engine_pass9.rst`
to `runs/engine_pass11.rst`) is `SIGNOFF OPEN` with 29 checks passed and
only the static drop open, under a row that names the tool as the reason
(sign-off attaches each slice's whole current at one node; the project's
own solve stands in); its late change (`yt_engine_eco`) is `SIGNOFF OPEN` with 30 checks passed and only the static drop open.  The
own checks of insertion, flat timing, the IR split and the slice's final
utilization fail.  Each miss stands below and in `signoff/pending`.

The RTL, the constraints and the engine's ECO rounds have changed since
release 1.0 (commits e6e6971 to 10170c2, listed under RTL freeze): each
slice sweeps as soon as it has finished a query, a query's result waits for
its last descriptor beat, the fetch arbiter grants a slice in the middle of a
block first, a slice's block table lets a block's reads start while its ring
slot's block still lands, scan enable is timed in shift, and make's ECO
rounds name no cell by a run's counter numbers.  The sustained workload
meets its limit on the specified case (4.673 cycles a block).  The slice
of the present RTL is signed off (runs s16b and s17, `SIGNOFF PASS
yt_slice: 28 passed`, and run s18, `29 passed` with `record`; runs s17 and
s18 built from an empty build folder); no engine layout of the present RTL has been signed off, and the
engine's figures of runs p12d and rel20 below are those of release 1.0.

## Targets and results

Figures name their run.  Run s5e2 is at commit f48fb15 and run e6 as its
record states; runs e9, e12 and e13 are at f297412, 6816fc5 and 6d90e06,
and run e13's sign-off ran at ed3aa94
(`runs/engine_pass8.rst`).  Run p10 was built at commit 9306359 from run
p9's placement and signed off whole at e5fdf2b; its first two ECO rounds
(run p10e) ran at 136e4d0 and d090102 (`runs/engine_pass9.rst`).  Run
p11e, the third round, ran at 0ba0978 with the ECO script of d8e0ac5
(whose steps added after the run are off by default), was signed off whole
at d8e0ac5, and its late change at 6a4d4fd (`runs/engine_pass10.rst`).
Rounds 4 to 6 (runs p12a, p12c, p12d) ran with the ECO script of 6a3b75d
and the fixes of 7a14f64; run p12d was signed off whole at 7a14f64 and
its late change at b944b67 (`runs/engine_pass11.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, cycles per block fetched | at most 5.0 | 4.673 with whole blocks back to back (14,109 cycles for 3,019 blocks) and 4.576 with single beats (13,816 / 3,019); five more draws of the case 4.591 to 4.977 and 4.538 to 4.813 (`runs/workload.rst`) | bench `+test=workload` on the RTL of commit 10170c2 (7c84e60: 5.001 and 4.771; 8d1920e: 5.113 and 4.994) |
| Conflict-free block in one slice | 16 cycles | 16.0 | bench `+case=conflictfree` |
| Crossbar updates per cycle, random documents (R4) | at least 5.5 | 6.06 (model), 6.05 (RTL unit run) | `model/yt_model.py crossbar` |
| Bench runs on RTL | all pass | engine 16 of 16, slice 15 of 15 | `signoff run --only lock,design,bench,coverage,mutants`, commit 10170c2 |
| Line and branch coverage | 90% | engine 100% lines, 99.8% branches; slice 100% lines, 99.6% branches | same runs |
| Mutants caught, all / control | 85% / 70% | engine 28 of 30 / 18 of 20; slice 26 of 30 / 16 of 20 | same runs |
| Slice whole sign-off | SIGNOFF PASS | run s16b (present RTL): `SIGNOFF PASS yt_slice: 28 passed`, setup +2.5 ps, hold +3.4 ps, static drop 0.50% VDD and 0.46% VSS, die 23,929 um2, 52,040 timed endpoints, and the same figures on runs s17 and s18 built by make from an empty build folder (run s18 without `--record`: 29 passed, `record` among them); release 1.0's run s5e2 passed with setup +2.2 ps, hold +3.0 ps and 0.92% | `signoff run signoff/yt_slice.toml -j 4 --record`, run s16b at commit 9003ee0 and run s17 at 0b66123; run s18 at eaf1c6d with `-j 2` and no `--record`; run s5e2 |
| Slice scan shift | every chain shifts | 2 chains, 9,210 scan flops, 9,274 shift cycles, pass | `make -C checks scan-shift LEVEL=yt_slice`, run s5e2 |
| Slice clock insertion, routed (views, no driving cell) | about 200 ps (specification's plan) | run s16b: 249.0 ps slow, 195.2 typical, 164.9 fast (run s5e2: 247.7, 193.7, 163.3) | views of runs s16b and s5e2 |
| Slice power, workload | none | 116.86 mW (run s5e2: 116.5 mW) | sign-off of runs s16b and s5e2 |
| Engine setup at 888.8 ps, slow corner | WNS 0 | run p12d: +2.5 ps (`qry_valid` into `u_query/port_left[4]`), pass; run p11e: -16.8 ps over 5 endpoints; run p10 before the rounds: -193.0 ps over 696 | whole `signoff run`, runs p12d (at 7a14f64 and again in run rel20 at 0faea4d, same figures), p11e and p10 |
| Engine hold | 0 | run p12d: +0.7 ps at the fast corner (`u_query/in_data[29]`), +6.8 ps slow, pass; run p11e: -22.4 ps at the fast corner over 70 endpoints; run p10: -25.7 ps over 59 | same runs |
| Engine slew and capacitance | 0 | run p12d: 0, pass; run p11e: 12 pins at the slow corner (worst 326.0 ps against 320 ps); run p10: 281 | same runs |
| Engine clock-pin slew | 60 ps at the typical corner | run p12d: 48.7 ps, pass; run p10: 122.5 ps at 4 pins | same runs |
| Engine port registers | within 44.4 ps of the mean | run p12d: 23.4 ps slow, 34.1 ps typical, 41.2 ps fast, pass; run p11e: 45.3 ps fast (16 of 760 over); run p10: 67.0 ps at the slow corner, 459 of 762 over | same runs |
| Engine static IR drop | 2% (top share) | sign-off 2.42% VDD, 2.41% VSS, with each slice's current at its centre (4.06% with the earlier 9 feed rows, run e9); own solve with each slice's current map 1.40% on VDD and 1.37% on VSS | whole `signoff run` and `make -C checks ir-spread`, run p12d |
| Engine clock insertion, clock pin to the latest register of both levels | 700 / 550 / 475 ps (specification) | run p12d: 845.3 / 684.8 / 594.3 ps (the query table's gated entries); run p10: 835.2 / 677.9 / 587.0 ps | `make -C checks insertion` with slice run s5e2 |
| Engine flat timing across both levels | sign-off | run p12d: functional setup -2.1 ps at the slow corner on 1 endpoint (across a slice edge), hold -6.6 ps at the fast corner over 12 (-2.8 ps across slice edges), 21 pins over their slew limit at the slow corner and 13 at the fast one (worst 579.4 ps at a top register behind a slice's output); run p11e: -16.9 ps and -29.5 ps; run p10: -179.8 ps | `make -C checks flat-timing` with slice run s5e2 |
| Engine scan shift and scan input isolation | every chain shifts; scan inputs reach only SI pins | 19 chains, 81,993 scan flops of both levels, 9,274 shift cycles, pass; each of the 19 scan inputs reaches one SI pin whose SE follows `scan_en`, pass | `make -C checks scan-shift` and `scan-isolate` on run p12d |
| Engine DRC | clean | run p12d: pass, 0 markers in 625 of the die's 3,124 windows (sign-off's draw); run p11e: one V1.S.2 marker in a clock gate, which round 4 moves 0.054 um west | whole `signoff run` on runs p12d and p11e |
| Engine LVS, gate-level runs, equivalence, grid, routing, power, bench, coverage, mutants, levels, constraints, crossings | sign-off | pass; verdict `SIGNOFF OPEN yt_engine (not signed off): 29 passed; open: ir` (28 at commit 7a14f64, where no slice run stood beside it for `levels`) | whole `signoff run`, run p12d, in run rel20 at commit 0faea4d (and `--record` at 7a14f64) |
| SLVT share | at most 25% | engine 8,294 of 50,760 standard cells (16.3%), slice 9,317 of 53,534 (17.4%) | `make -C checks targets` on run p12d and run s5e2 |
| Static drop, slice plus top | at most 3% per rail | with sign-off's engine figure VDD 0.92% + 2.42% = 3.34%, VSS 0.86% + 2.41% = 3.27% (fails); with the own solve's 1.40% and 1.37%, 2.32% and 2.23% | same run |
| Engine outline | 1.6:1, bounding box at most 309,500 um2 | 703.188 x 439.56 um (1.600:1), 309,093 um2 | `make -C checks floorplan`, fourth pass placement |
| Channels between slices | at most 12 um | 11.916 um | same run |
| Reset to `qry_ready` | at most 140 cycles | rises after the 138th `clk_core` edge | `make -C checks xcheck` on the RTL of commits 8d1920e and e6e6971 |
| Late change (`yt_engine_eco`): pins moved, nets rerouted, strip empty, slices identical | own check | 41 pins moved 56.268 um west, 47 nets rerouted (5 of them at twice the spacing), no cell added, moved or swapped; strip, strip GDS and slice checks pass (532,980 merged polygons of the slice identical in both revisions) | late change on run p12d built by `make signoff`, run rel20, `make -C checks/eco eco` |
| Late change sign-off | sign-off | `SIGNOFF OPEN yt_engine_eco (not signed off): 30 passed; open: ir`; frozen, electrical (the earlier slew miss gone), slack (the base's +2.5 / +0.7 ps), DRC, LVS and record pass | whole `signoff run`, run rel20 at commit 0faea4d |
| Make signoff | every step passes | fails on `floorplan:yt_slice` (49.5% against 44 to 48% on the final layout), `flat-timing`, `insertion` and `targets` (IR split); every sign-off run, scan, xcheck, the own IR solve and the late change's checks pass | run rel20 at commit 0faea4d |
| Slice cells | plan 26,000, ceiling 52,000 | 44,452 | first synthesis, `runs/sizing.rst` |
| CI | about 20 minutes | 12 of 12 targets pass in 44.8 minutes beside the slice's flow (run s18) on twelve threads; the engine and slice bench targets end `SIGNOFF PARTIAL` with bench, coverage and mutants passing | `bash .ci/run` in a clean clone with an empty HOME, commit c37e986 |

## RTL freeze

The RTL is frozen at commit d7d3e20, whose clock-gate enables were the last
change that the first clock tree called for (`runs/slice_route.rst`).  A
later RTL change needs a reason from a report, a review or a failing test,
and is listed here with it.

| Commit | Change | Reason |
|---|---|---|
| f13ae06 | The engine's bench assertions (between `translate_off` and `translate_on`) also wait for the reset port | sign-off's gate-level runs of the slice stopped at 1 ns on them from an all-ones start; no netlist changes |
| 294f96e | The threshold broadcast into the slices comes from a register copy for each slice (`yt_thr_copy` in `yt_spine`), in place of one spine register; the round trip stays at 8 cycles | the engine's third-pass sign-off: setup -287.4 ps on `u_spine/slice_thr_score[7]` into `u_slice4/thr_score[7]`, with hold delay on both sides of the slice edge (`runs/engine_route.rst`); bench 16 of 16, coverage and mutants pass at the engine, bench passes at the slice |
| 0a8893c | The spine's 512-bit read data register (`slice_beat_data` with its first, final and error bits) loads every cycle, without the clock gate `u_beat_gate` | the engine's fourth-pass tree stage: setup -171 ps at `u_spine/u_beat_gate/u_icg_split34/ENA`, the fetch's pop timed across the whole spine (`runs/engine_pass4.rst`); a slice takes the data only with its post or descriptor strobe; bench 16 of 16 (workload 14,685 cycles), coverage and mutants pass at the engine |
| d159b1f | The read data register has a copy for each slice (`yt_beat_copy` in `yt_spine`), in place of one 512-bit register for all eight | the engine's fourth pass at global route: setup -175.3 ps from `u_spine/slice_beat_data[65]` into `u_slice5/beat_data[65]` over about 600 um (`runs/engine_pass4.rst`); bench 16 of 16 (workload 14,685 cycles), coverage and mutants pass at the engine, bench passes at the slice |
| 03de735 | Commit d159b1f reverted: one read data register again | run e5 at global route: with a copy for each slice the 600 um from the fetch at the east end to slice 5's copy fell into the fill path with the fetch's head logic, -311.4 ps at `u_spine/g_beat[5].u_copy/slice_beat_data[372]` against -175.3 ps from one register into slice 5 (`runs/engine_pass4.rst`); the RTL is that of commit 0a8893c, whose bench, coverage and mutants pass |
| 77219f7 | The fetch's read data port register (`port_data`, `port_id`, `port_error`) loads in every cycle in which the registered RREADY (`rready_q`) is high, without the clock gate `u_port_gate`; `port_valid` is unchanged | the engine's fourth pass at global route: setup -321.1 ps at `u_fetch/u_port_gate/u_icg_split17/ENA`, whose enable was `m_axi_rvalid` (320 ps of external delay, then 262 ps of buffering to 32 gate copies) with the registered RREADY (`runs/engine_pass4.rst`); every use of the register waits for `port_valid`, and a load in every cycle without an enable lost the beat held there while the skid buffer is full (bench 5 of 16); bench 16 of 16 (workload 14,685 cycles), coverage (lines 100%, branches 99.6%) and mutants (27 of 30, 18 of 20 in control) pass at the engine, bench, coverage and mutants pass at the slice |
| 77219f7 | The merger's list entries (`g_list[i].key`) are clocked by `clk_core` and load through their own enable (`entry_enable[i]`), without the clock gates `g_list[i].u_gate` | the engine's fourth-pass tree stage: setup -149.5 ps at `u_merger/g_list[27].u_gate/u_icg_split1/ENA`, an enable from a hit against the whole list in the same cycle, behind the 97.9 ps enable setup of `ICGx8DC` (`runs/engine_pass4.rst`); same bench, coverage and mutant runs as the row above |
| 77219f7 | The free entry of the fetch's skid buffer takes every beat of the port register, whether the beat is bypassed or not, so that its gate's enable (`g_skid[k].u_gate`) is `port_valid`, the count and the write index, all registers | the fourth pass at global route (run e4's database read again): setup -140.7 ps from `u_fetch/g_skid[0].id[0]` into `u_fetch/g_skid[0].u_gate/u_icg_split29/ENA` through the head, the landing credits and the pop, 72 endpoints; a free entry's contents are never read; bench 16 of 16 (workload 14,685 cycles), coverage and mutants (survivors on the same five lines as before) pass at the engine |
| e6e6971 | `yt_ctrl` pulses each slice's own `sweep_start` as soon as that slice has reported the current query, and starts the result only once `yt_fetch` holds no descriptor region of the query's parity in its queue or error capture (`desc_busy`); `slice_sweep_start` in `yt_spine` is one register a slice | a query's `failed` flag set by a late error on a region beat that no open list takes marked the next query of that parity or part of its own stream (bench `+case=lateerror`, which fails on 8d1920e); the sustained workload with lists of 3 to 5 blocks took 5.113 cycles a block; bench, coverage and mutants pass at the engine on the earlier workload case (14,444 cycles for 3,072 blocks) |
| 7c84e60 | The fetch arbiter grants a slice whose request is beat 1 to 3 of a block ahead of first beats | the sustained workload: 5.022 to 5.001 cycles a block with whole blocks, 4.812 to 4.771 with single beats (`runs/workload.rst`); the limit is still missed |
| 7ff774b | `yt_sched` keeps a block table numbered mod 16 over the eight ring slots, a block takes its ring slot when it lands, and `yt_land` holds a beat until its slot is released | the sustained workload: eight slots held 277 to 311 cycles each let a busy slice take one block in 35 to 39 cycles (`runs/workload.rst`); 5.001 to 4.734 cycles a block with whole blocks |
| 1869a45 | A block's first beat is requested ahead of its ring slot only while the slot's block is the oldest entry and has begun to land (`slot_landed`, `land_entry`, `land_partial`) | design review B1: with 7ff774b's 32 read credits alone a slice whose decode takes 128 cycles a block could hold the whole port; workload 4.673 and 4.576 |
| c57ff70 | `yt_sched` also stops requesting at 32 beats granted and not yet landed | design review B4: 35 reads could be outstanding on one ID against the interface's 32; no workload figure changed |
| 10170c2 | At most ten block-table entries are held, the ninth and tenth only by blocks of the query that owns the banks | design review B5: with 16 held, `+case=rangemax` skipped 7 blocks in slice 0 against the bench's floor of 10; with ten 13, and no workload figure changed |

## Open items

Each miss also stands in `signoff/pending` with its figure.

- The sustained workload's margin is thin on some draws of the case: 4.977
  cycles a block with whole blocks on draw 3, whose busiest slice holds
  14.3% of the blocks (`runs/workload.rst`).
- At read latencies below about 100 cycles a block requested ahead of its
  ring slot can wait in the landing buffer for up to one decode, about 128
  cycles with every posting in one bank, and `m_axi_rready` falls while it
  waits (`+case=slotwait`: 1,017 cycles in slice 2 at 30 cycles, scratch
  counter).  The port does not set the rate at such latencies.
- Seven mutants survive sign-off's mutant check with the extra bench line
  (`signoff run --only lock,design,bench,coverage,mutants`: engine 29 of 30
  and 18 of 20 in control logic, slice 30 of 30 and 16 of 20).  The extra
  line does not count at a release, where the design's own runs catch 28 of
  30 and 18 of 20 at the engine and 26 of 30 and 16 of 20 at the slice.
  Four change nothing at the ports by a reading of the RTL (no equivalence
  proof was run): `yt_decode.sv:71` (a slot can land only after a term
  record has set the bank owner), `yt_decode.sv:138` (the widened gate
  enable loads only pipeline stages whose valid bit is clear),
  `yt_sched.sv:575` (`head` never passes `sched_ptr`, which never passes
  `tail`, so a pop never finds the FIFO empty) and `yt_lane.sv:25` (in reset
  the crossbar's windows are empty, so the lane register leaves at the
  second edge).  Three change only which scoring candidates reach the merger
  or which blocks are skipped, never a result, because the sweep sends every
  score that beats the threshold: `yt_scan.sv:265` and `yt_scan.sv:216` (the
  local top-16 keeps a stale entry or loses one) and `yt_sched.sv:344` (the
  head's parity is sampled one cycle before the range query, which only
  withholds a skip when the head term completes in that cycle).  No skip
  floor catches them yet.
- The design review of the sweep and arbiter changes leaves T5 open: a slice
  that finishes a query early scores the next one's blocks without skipping
  any, and the cost with skipping enabled has been measured only on
  `+case=rangemax`, where it is that of the eight slots (B5).
- The model's brute-force scorer (`model/test_model.py`) leaves out the
  lateerror case, whose failed flags come from an error on a descriptor
  beat that no list takes, which the scorer does not model; the reference
  model checks that case.
- The slice of commit 10170c2 is built by `make layout-slice` from an
  empty build folder on a new machine (run s17 at commit 0b66123 and run
  s18 at 704639b, `runs/slice_rebuild.rst`), and every figure read matches
  the signed-off runs s16 and s16b.  Its whole sign-off reads `SIGNOFF
  PASS yt_slice` (setup +2.5 ps, hold +3.4 ps, static drop 0.50% and
  0.46%, power 116.86 mW) on both, and the figures run s17 recorded in
  `runs/signoff.csv` equal run s16b's.  The slice's figures in the table
  above that name run s5e2 are release 1.0's.  The engine's new layout on
  run s18's views (run e19, `runs/engine_rebuild.rst`; run e17 on run s17's
  views gave the same global route) ends global route without overflow at
  setup -129.0 ps and TNS -1,473.5 ps (the spine's term broadcast into
  `u_slice4`, which the first ECO round's early clock is for), and detailed
  route with 0 violations.  Its first ECO round ran to its end with buffer
  moves, and the finish stage after it reads setup -148.1 ps, again on the
  term broadcast into `u_slice4`, and 63 slew violations.  Rounds 2 to 5,
  the engine's sign-off and the late change have not run to an end on it,
  and `make signoff` from a clean checkout has not run to its end for the
  present RTL, so no engine figure of the present RTL stands in
  `runs/signoff.csv`: its `yt_engine` and `yt_engine_eco` rows are run
  p12d's (release 1.0).
- In each engine ECO round the setup repair (`repair_timing`) first runs
  with buffer moves, whose trees come from global routes that the router
  rebuilds on the routed database from its saved guides.  Where the run
  ends inside that repair (an `RSZ-0074` stop, a route that reaches fewer
  pins than its net has, or a crash), the round runs again from the same
  routed database with sizing and Vt swaps alone (`flow/Makefile`, log
  `5_N_eco_sized.log`).  On the flow's example design gcd routed at two
  utilizations, the repair with buffer moves stopped on `RSZ-0074` at one
  and crashed at the other; without them the ECO ran through detailed
  route at 35% and stopped in legalization (`DPL-0036`) at 65%
  (`tests/flow/eco_gcd_probe.sh`, `runs/eco_buffer_moves.rst`).
  The second run has not yet run on the engine; a round that runs without
  buffer moves may leave setup misses that buffering would have repaired.
- The engine after six ECO rounds (run p12d, `runs/engine_pass11.rst`)
  is open in its whole sign-off run on the static drop alone (below).  Its
  margins are thin: setup +2.5 ps at the slow corner (`qry_valid` into
  `u_query/port_left[4]`), hold +0.7 ps at the fast corner
  (`u_query/in_data[29]`) and the port register window 41.2 ps against
  44.4 ps at the fast corner.  The ECO's own timing, on sign-off's
  extraction and SDC, read the query port up to 2 ps from sign-off's.
- The port registers at the spine's west end sit 20 to 25 ps later against
  the mean at the fast corner than at the slow one, and the AXI4 read data
  about 30 ps earlier, because the trunk's two 150 um stages to the west
  end are mostly wire (`TRUNK_SPACING = 150`).  The rounds swapped leaf
  buffers to fit the window; a shorter spacing needs a new tree and every
  stage after it, not run.
- The late change's route step has a second round that releases the held
  nets named in the router's violations and routes again.  It has not run
  clean: on a trial with the spaced rule on 30 nets it stopped on
  `DRT-0218` (a released net's stored guides not connected).  The rule
  now covers the 5 cell nets over 60 um, and the route ends clean in its
  first round (runs e14 and rel20).
- The rounds here each read sign-off's extraction of the round before
  (a quick run between rounds).  `make` runs its five rounds back to back,
  each on the finish stage's own extraction, so a rebuild from a clean
  checkout is not expected to repeat these figures exactly; no such
  rebuild has run to its end.
- The engine's static drop in sign-off (2.42% against the top's 2% share)
  comes from its model of a slice as one current source at the slice's
  centre; with each slice's current map the own solve reads 1.40% on VDD and 1.37% on VSS (runs e12, e13, p10, p11e and p12d), and
  the row gives the tool as the reason.  The engine now asks for 21 feed
  rows of the accelerator's M8, 21.8 um apart, where nine 54.4 um apart read
  4.84% in the own solve.
- The engine's insertion exceeds the specification's bound at every
  corner (845.3 ps latest at the slow corner against 700 ps on run p12d,
  the query table's gated entries).
- Flat timing across both levels (`make -C checks flat-timing`, run p12d)
  fails: setup -2.1 ps on one endpoint across a slice edge, hold -6.6 ps at
  the fast corner over 12 (the query port, whose budget the flat session
  counts from a register inside a slice, and -2.8 ps across slice edges
  into `u_spine/reg_rdata`), and 21 slew misses behind slice outputs that
  sign-off, on the slice's views, does not see.
- The engine's IR split (slice plus top at most 3%) fails with sign-off's
  figure for the top (3.34%) and passes with the own solve's.
- `make signoff` (release 1.0, run rel20) ran on the routed databases of
  runs s5e2 and p12d with the layout steps of both levels left out; a
  rebuild of both levels from an empty build folder has not run to its
  end (the slice alone has: run s17).
- The floorplan check fails on the slice's final layout (49.5% of the core
  against 44 to 48% around the placement target of 46%): the tree, hold
  and repair cells came after placement.  CI runs the check on the placed
  slice, where it passes; run rel20 is its first run on a final layout.
- The slice's minimum input delay for hold across the slice edge is not yet
  referenced to the capturing register's clock (review C6), and the other
  open rows of the clock plan review (C3, C5, C7, C8, C10, C12, C14, C15,
  C17, C18) stand in `doc/design_review.rst`.
- Five of the slice's eleven macros stand outside the 40 to 50 ps window at
  the slow corner on run s5e2 (banks 1 to 5 lead by 54.2 to 68.5 ps, read
  with sign-off's extraction by an uncommitted script, not a project
  check).  Sign-off does not measure the window, and the slice passes it.
- With a controller that reorders returns across IDs, the workload measured
  5.682 cycles a block with whole blocks: a beat for a slice whose landing buffer is full holds
  RREADY for every slice.  The sustained workload is defined with returns in
  request order, up to one block per ID back to back.
- Neither SDC sets `set_max_transition -clock_path`, so the own clock slew
  measurement does not apply; sign-off's 60 ps clock-pin slew at the typical
  corner still does.
- Editing a flow script while a run reads it changes that run: OpenROAD
  reads a script as it goes, and run e9's ECO stopped with an error after it
  had written its routed database, on lines added while it routed.  The
  database was written before the error and is the one signed off.  The ECO
  rounds since run from a frozen copy of the scripts.
- Sign-off's own process holds about 9 GB and its routing tiles about
  10 GB each, so two sign-off runs beside an ECO's routing and the flat
  timing check ran the 47 GB machine out of memory: run e11's sign-off lost
  its routing check and was stopped.  Run e13's two whole sign-off runs
  overlapped once only the first one's DRC was left, and the machine's use
  peaked at 38.9 GB with a global route beside them.

## Building and testing

The test command is `bash .ci/run`.  It runs the targets of `make test` in
two groups side by side, the testbench runs and the flow's chain, and ends
with a count of those that passed and failed.  They run the
reference model's self-checks, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the slice flow through global placement, the engine's
synthesis, `signoff run --early` on both levels, the floorplan and scan check
and the four-state reset check, each with its bad input, and the engine ECO
round's second run without buffer moves on stand-ins for the flow and for
`repair_timing` (`tests/flow/eco_fallback.sh`).

Other targets:

| Command | Result |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the late change after the base, `signoff run` on each, the project's own checks and the hand-off views in `build/handoff/`; it takes hours and runs outside CI, and ends with the list of what failed; `make -o layout-slice -o layout-engine signoff` keeps the routed databases already in `build/` (release 1.0) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and the constraints of each mode, for the slice, the base top and the late change |
| `make layout-eco`, `signoff-eco`, `checks-eco` | the late change from the base's routed database, its sign-off and its own checks (`eco/eco.mk`) |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make -f flow/Makefile LEVEL-place` | a level through placement in `build/LEVEL/` |
| `make -f flow/Makefile LEVEL-cts`, `-grt`, `-final` | clock tree, global route, and routing to GDS |
| `make -f flow/Makefile LEVEL-views` | timing and abstract views (`VIEW_SOURCE` names the stage) |
| `make -f flow/Makefile yt_slice-slew-views` | slice views whose setup and hold checks are tables on the pin's slew, merged from runs at `SLEW_VIEW_SLEWS`, with `max_transition` of `SLEW_VIEW_BUDGET` on each loaded input (`flow/common/slew_views.py`); at zero slew the runs equal the plain views |
| `make -f flow/Makefile LEVEL-report`, `-picture`, `-layout` | placed timing, placement picture, layout picture |
| `make -C checks scan-shift`, `flat-timing`, `targets` | the project's own checks on the finished layouts (`checks/README.rst`) |

The project needs the installed sign-off command `signoff`, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro/` holds the SRAM models with the LEF's pins |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and test-case generator |
| `tests/cases/` | generated test inputs |
| `tests/flow/` | the ECO round's fallback on stand-ins |
| `flow/` | constraints, ORFS configuration and hook scripts per level |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `eco/` | the late change as a script on the base's routed database, and its make targets |
| `doc/` | specification, interface and design review |
| `runs/` | run records and pictures |
