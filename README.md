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

![yt_slice routed, one color per unit, SRAMs dark grey, fill light grey](runs/yt_slice_routed.png)

![yt_engine GDS with its eight slices and their SRAMs, notch at the north-east](runs/yt_engine_layout.png)

The design is **not signed off**.  The engine was routed to GDS in its third
pass and the slice in its fourth, each with a whole `signoff run`, and both
fail it: the slice on setup by 48.9 ps, hold, clock-pin and scan-enable slew
and its share of the static drop, the engine on setup by 287 ps, hold, slew,
port register skew, clock-pin slew, its share of the static drop and the
slice's own failed run.  The fourth pass of both levels changes the clock
plan (one trunk, gates as one stage of the leaf tree, a shallower slice
tree), the engine's outline (1.6:1) and both power grids.  The engine's
fourth pass has been run to global routing and not routed
(`runs/engine_pass4.rst`), and the slice's is recorded in
`runs/slice_pass4.rst`.  The misses are listed below and in
`signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained workload, cycles per block fetched | at most 5.0 | 4.78 (14,685 / 3,072) | bench `+test=workload`, commit d7d3e20 |
| Conflict-free block in one slice | 16 cycles | 16.0 | bench `+case=conflictfree`, commit d7d3e20 |
| Crossbar updates per cycle, random documents (R4) | at least 5.5 | 6.06 (model), 6.05 (RTL unit run) | `model/yt_model.py crossbar` |
| Bench runs on RTL | all pass | 12 of 12 | `signoff run --only lock,design,bench`, both levels, commit d7d3e20; engine 16 of 16 items, coverage and mutants pass again at commits 294f96e and 0a8893c |
| Line and branch coverage, slice | 90% | 100% lines, 99.6% branches | `signoff run signoff/yt_slice.toml --only coverage`, commit d7d3e20 |
| Mutants caught at the engine, all / control | 85% / 70% | 97% / 90% (29 / 18) | `--only mutants`, engine, commit 8f80674 |
| Mutants caught at the slice, all / control | 85% / 70% | 86.7% / 75% | `--only mutants`, slice, commit d7d3e20 |
| Slice setup at 888.8 ps, slow corner | WNS 0 | fourth pass: -48.9 ps (183 endpoints, 160 in `u_rangemax`), bank read path +63.3 ps; third pass after its ECO: -38.3 ps (82 endpoints, bank read path) | whole `signoff run` of run s4 (`runs/slice_pass4.rst`); third pass `signoff run --record` (`runs/slice_eco.rst`) |
| Slice hold | 0 | fourth pass: -15.5 ps fast (164 endpoints, 138 input port registers); third pass after its ECO: -1.0 ps fast (1 endpoint) | same runs |
| Slice slew and capacitance | 0 | fourth pass: 68 scan-enable pins of gate copies up to 0.50 ns; third pass after its ECO: 0 and 0 | same runs |
| Slice static IR drop | 1% (slice share) | fourth pass: 1.04% VDD, 0.91% VSS at 116.2 mW; third pass: 1.14% VDD, 1.12% VSS at 119.4 mW | same runs |
| Slice clock insertion, routed (views, no driving cell) | about 200 ps (specification's plan) | 250.9 ps slow, 196.5 typical, 165.8 fast (third pass 292.5, 223.3, 183.7) | run s4 views |
| Slice clock-pin slew, typical corner | 60 ps | 61.4 ps on three pins of one leaf buffer | whole `signoff run` of run s4 |
| Slice routing, DRC, LVS, equivalence, RTL match, gate-level runs (24 of 24), structure, crossings, bench, coverage, mutants, power | sign-off | pass | whole `signoff run` of run s4 and of the third pass after its ECO |
| Engine setup at 888.8 ps, slow corner | WNS 0 | -287.4 ps (1,812 of 21,274 endpoints); typical corner passes | `signoff run signoff/yt_engine.toml --record`, engine third pass, flow of commit 5b564db (`runs/engine_route.rst`) |
| Engine hold | 0 | -32.9 ps slow, -39.8 ps fast (99 endpoints at the fast corner) | same run |
| Engine slew | 0 | 184 pins at the slow corner, worst 536 ps | same run |
| Engine clock insertion, clock pin to every register of both levels, slow corner | at most 700 ps (specification) | third pass, flat: top 597.4 to 949.5 ps, slices 622.1 to 817.0 ps (fails); fourth pass, tree stage: top 607.3 to 843.6 ps, mean 673.5 ps, slice pins at 375 to 405 ps, 268 to 298 ps ahead of the mean, for a slice of 293.2 ps | `make -C checks insertion` on the third pass; fourth pass tree-stage log (`runs/engine_pass4.rst`) |
| Engine port register skew | 44.4 ps of the mean | 88.4 ps slow, 521 of 761 over | same run |
| Engine clock-pin slew, typical corner | 60 ps | 230.9 ps, 71 of 8,045 pins | same run |
| Engine static IR drop | 2% (top share) | 6.95% VDD, 7.15% VSS at 981.8 mW, fed at every M7 strap, worst at slice 4; own solve of the same grid: 6.94% with sign-off's attachment, 3.84% with each slice's current spread along its pins, 12.65% with the slice's own current map | `signoff run --only power,ir` on the third pass; `make -C checks ir-spread` |
| Engine routing, DRC and LVS | clean | clean: no router violation, no marker in the deck's 625 of 3,124 windows, no short or open | same run |
| Engine equivalence, RTL match, gate-level runs, structure, crossings, bench, coverage, mutants, sdc, constraints, exceptions, workload goal (4.78) | sign-off | pass | same run |
| Flat timing across both levels, routed | WNS 0 | setup -403.2 ps (worst across a slice edge), hold -39.8 ps fast (-22.7 ps across slice edges); shift setup passes | `checks/timing/run.sh` on the engine's third pass and the slice after its ECO |
| IR split, slice plus top | 3% per rail | 8.09% VDD, 8.26% VSS | `make -C checks targets` on the slice's whole run and the engine's power and drop run |
| Scan shift through every chain | all chains | slice after its ECO: 2 x 4,605 pass; engine third pass: 19 chains, 81,720 flops pass | `make -C checks scan-shift` |
| Slice utilization | 46% | 46.5% | `make -C checks floorplan`, commit ee92ecb |
| Engine outline | 1.6:1, bounding box at most 309,500 um2 | 703.188 x 439.56 um (1.600:1), 309,093 um2 | `make -C checks floorplan` on the fourth pass's placement (commit 0a8893c) |
| Channels between slices | at most 12 um | 11.916 um | same run |
| SLVT share of cells | at most 25% | 18.2% slice after its ECO, 14.1% engine third pass | `make -C checks targets` on the final databases |
| Reset to `qry_ready` | at most 140 cycles | 139 | `checks/xcheck` |
| Late change (`yt_engine_eco`): strip empty, slices identical, pins moved | own check | pass: 84 straps cut, 41 pins moved, 41 nets rerouted clean, no cell added, resized or moved; slices identical to the slice's GDS in both revisions | `make -C checks/eco eco` on the ECO's test on the third pass's routed base (`runs/engine_eco.rst`) |
| Late change sign-off | sign-off | lock, design, placement, frozen, structure, equivalence, routing, LVS, macros, parasitics, grid and power pass; slack (-287.4 ps, the base's) and static drop (6.95%, the base's) fail; DRC, bench and the rest not run | `signoff run signoff/yt_engine_eco.toml --only ...` on that test |
| Slice cells | plan 26,000, ceiling 52,000 | 44,452 | first synthesis, `runs/sizing.rst` |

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

## Open items

Each miss also stands in `signoff/pending` with its figure.

- The slice's fourth pass (`runs/slice_pass4.rst`, run s4) routed clean and
  fails its whole sign-off run on setup (-48.9 ps, `u_rangemax`), hold
  (-15.5 ps on input port registers), clock-pin slew (61.4 ps on three pins),
  scan-enable slew on 68 gate copies and 1.04% of static drop on VDD, with no
  ECO run.  Its routed insertion is 250.9 ps against the plan's 200 ps:
  moving leaf drivers between tree nets piled up to 19 on one net, and
  routing added 68% to the tree stage's figure.  An unrouted trial without
  that move read 193.6 ps at global route.  Four of the eleven macros sit
  outside the 40 to 50 ps window at the slow corner.
- The engine's fourth pass (`runs/engine_pass4.rst`) has been run to global
  routing, not routed or signed off.  The read data broadcast from one
  register by the fetch misses by 175.3 ps into slice 5; a copy for each
  slice missed by 311.4 ps and was reverted, and the register is to stand at
  the spine's middle.  Its clock tree has one trunk, the top's
  leaf stage built by hand with gates and leaf buffers at one level, and no
  delay line at a root.  With the third pass's slice (293.2 ps of insertion)
  the top's register taps carry about 140 ps of trim buffers to meet the
  slices, and the engine's insertion is about 700 ps at the slow corner.
  The slice's insertion decides the whole engine's.
- Clock gates whose enables are combinational in the same cycle miss setup
  at the engine's tree stage: the merger's list gates (-149.5 ps) and the
  fetch's port gate (-146.1 ps, `m_axi_rvalid` with the registered RREADY).
  `ICGx8DC`, chosen to match the leaf buffer's delay, asks 97.9 ps of enable
  setup where `ICGx5` asks about 60 ps, but a try with `ICGx5` copies of ten
  registers started at the same -145.7 ps, since the enable then reached 55
  copies.  The enables' logic must be repeated per gate group from copies of
  their registered inputs.  The spine's read data gate was removed for the
  same cause (commit 0a8893c).
- The tree stage's repair added 5,406 hold buffers and left the registers'
  arrivals spread from 607 to 844 ps at the slow corner; 77 of 642 port
  registers stand more than 44.4 ps from the mean.
- The engine's static drop was 6.95% on VDD and 7.15% on VSS in the third
  pass against its 2% share.  The fourth pass doubles the M7 straps and puts
  a feed row 2 um inside each edge.  On an edited copy of the third pass's
  grid with M7 pairs at 5.4 um and rows centred on the new outline, the own
  solve read 1.96% (VDD) with each slice's current spread along its pins and
  6.63% with the slice's own current map, most of it over the bank rows.
  The edge rows have not been solved, and nothing has been run on the new
  layout.
- The slice's minimum input delay for hold across the slice edge is not yet
  referenced to the capturing register's clock (review C6), and the other
  open rows of the clock plan review (C3, C5, C7, C8, C10, C12, C14, C15,
  C17, C18) stand in `doc/design_review.rst`.
- Placement by query (the merger and term table at the spine's middle) is
  not done; the merger and query logic are placed at the west end.
- The late change (`eco/`, `runs/engine_eco.rst`) has been run only on the
  third pass's routed base, where it routes clean, keeps the base's timing
  and leaves the strip empty.  Its whole sign-off run, its DRC (stopped
  after 65 of 625 windows) and `make handoff` in one go have not been run.
  The abstract LEF of both revisions blocks the whole bounding box, notch
  included, and describes no notch, so it would keep the HBM controller out
  of the notch.  Additions to Yellowtail-SDE interface read from the RTL
  (stream and AXI4 handshakes, unexpected IDs) are not yet written in.
- `make signoff` has not been run from a clean checkout in its present
  form.
- With a controller that reorders returns across IDs, the workload measured
  6.31 cycles a block: a beat for a slice whose landing buffer is full holds
  RREADY for every slice.  The sustained workload is defined with returns in
  request order, up to one block per ID back to back.
- Neither SDC sets `set_max_transition -clock_path`, so the own clock slew
  measurement does not apply; sign-off's 60 ps clock-pin slew at the typical
  corner still does.

## Building and testing

The test command is `bash .ci/run`.  It runs the targets of `make test` in
two groups side by side, the testbench runs and the flow's chain, and ends
with a count of those that passed and failed.  They run the
reference model's self-checks, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the slice flow through global placement, the engine's
synthesis, `signoff run --early` on both levels, the floorplan and scan check
and the four-state reset check, each with its bad input.

Other targets:

| Command | Result |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the late change after the base, `signoff run` on each, the project's own checks and the hand-off views in `build/handoff/`; it takes hours and runs outside CI, and ends with the list of what failed |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and the constraints of each mode, for the slice, the base top and the late change |
| `make layout-eco`, `signoff-eco`, `checks-eco` | the late change from the base's routed database, its sign-off and its own checks (`eco/eco.mk`) |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make -f flow/Makefile LEVEL-place` | a level through placement in `build/LEVEL/` |
| `make -f flow/Makefile LEVEL-cts`, `-grt`, `-final` | clock tree, global route, and routing to GDS |
| `make -f flow/Makefile LEVEL-views` | timing and abstract views (`VIEW_SOURCE` names the stage) |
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
| `flow/` | constraints, ORFS configuration and hook scripts per level |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `eco/` | the late change as a script on the base's routed database, and its make targets |
| `doc/` | specification, interface and design review |
| `runs/` | run records and pictures |
