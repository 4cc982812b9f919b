# Jundiai-CVF

Jundiai-CVF is the temporal cost-volume fusion unit of a stereo depth video
SoC. It fuses each pixel's 64-plane cost volume with the previous frame's
fused volume, warped by ego motion, at one pixel per cycle from its own PLL
at 1.0625 GHz (941 ps) in ASAP7. The top level `cvf_top` holds the address
generator, the history refill sequencer, the register ring node and the PLL,
and eight hardened copies of `cvf_slice`, each owning 8 disparity planes in
eight `fakeram_256x64` SRAMs. Two forwarded clocks, `clk_out_west` and
`clk_out_east`, carry the fusion clock to the neighbours on the data ports.

![Routed top of the release build after its three swap rounds: eight slices, the band with the PLL in the middle](runs/top_routed.png)

The design is **not signed off**: only `SIGNOFF PASS` counts. The slice
gives `SIGNOFF PASS cvf_slice: 29 passed` on the release build (a clean
build from synthesis at 90115aa: setup +0.56 ps, hold +4.5 ps, 53.25 mW;
`build/signoff/cvf_slice.full`). The top of the present RTL (c62eb5d) and
constraints (90115aa) was built on that slice, from its clock tree stage
on by the flow of e0b0f56, routed with no violation and repaired by the
swap rounds of `make top-rounds` (*Top rebuilt from its tree stage at
e0b0f56*). Its sign-off run gives `SIGNOFF OPEN cvf_top: 27 passed; open:
ir, sdc` (`build/signoff/cvf_top.full`, configuration of 73251f7, run
with `--record`, which wrote the top's rows of `runs/signoff.csv`): every
check passes, among them every slack item of both modes at the three
corners (setup +26.81 ps, hold +0.60 ps), register clock-pin slew (37.8
ps of 60 at TT), DRC, LVS and routing, except the two items on pending
rows (`tool:`): sign-off counts the west input delays from the mean of
all the fusion clock's registers, where the interface specification
counts them from the west ports' own registers, and its IR check feeds
each slice's current in at the centre of its straps; the own checks that
stand in for them pass. Flat timing of both levels passes on this
database in both modes, with every slice budget met in all eight places
and every data port group met from its port registers' mean. Unless a
row says otherwise, the top figures below come from this database; the
picture above is it. A second run without `--record` on the same
database at 0b88840 (`build/signoff/cvf_top.check`) gives `SIGNOFF OPEN
cvf_top: 28 passed; open: ir, sdc`, its `record` item passing against
those rows.

**RTL freeze** is declared with the outline of 313.536 x 627.072 um
(the specification, Sizes and margins), which the specification's limits
now hold as a goal at each level. The slice's RTL last changed in
f775466 (its simulation checkers, which synthesis drops), and the top's
in c62eb5d (the commit and reset faults).

## Targets and results

Figures come from the release build: the slice from a clean build from
synthesis in a fresh clone by `make signoff` at 90115aa and its sign-off
run `build/signoff/cvf_slice.full` (*Release build at 90115aa*); the top's
synthesis, floorplan and placement from that build, its stages from the
clock tree on by the flow of e0b0f56, its three swap rounds by the
commands of `make top-rounds` at e0b0f56, and its sign-off run
`build/signoff/cvf_top.full` (configuration of 73251f7; only the pending
rows' reasons changed since, to give its figures), own checks and flat
timing (`build/flat`) on the third round's database (*Top rebuilt from
its tree stage at e0b0f56*). Timing is setup
at the slow corner with scan flops, clock gates, 5% OCV and 30 ps
uncertainty, hold at the fast corner; before routing it uses estimated
wires. At the top it rests on the slices' timing models, and everything
rests on the typical-only SRAM view.

| Target | Specification | Result | Run |
|---|---|---|---|
| Output bit-exact to the reference model | every pixel | 6,144 of 6,144 pixels (`vectors`), own scoreboard in 11 more runs | testbench, 12 runs pass in 41.8 s one after another (`tb/run_bench.sh` on the RTL of c62eb5d, bench of 73251f7); sign-off's `bench` and `gatesim` (24 of 24, four initial states) pass on the rebuilt top |
| Fixed latency | at most 24 cycles | 17, checked on every pixel | testbench |
| Sustained throughput, ego-motion workload | at least 0.85 pixel/cycle | 1.00 | `workload` |
| Sustained throughput, refill cycle model | at least 0.85 | 0.90 at a flow residual of -24, 1.00 at 0 | `make rate` |
| Slice cells | about 24,000 | 27,738 after synthesis, 32,770 placed | slice sign-off run of the release build |
| Top cells | about 16,000 | 13,375 after synthesis, 18,946 placed (without fill and taps); cell area 2,650.7 um2 routed | top sign-off run; `make top-check-layout` |
| SLVT share | at most 32% | top 14.0% of 18,946 cells, slice 19.4% of 32,770 | `make top-check-layout` |
| Slice utilization | 52% | 54.25% routed (cells, taps and macros over the core) | `make top-check-layout` |
| Outline | 2:1 rectangle, fixed at RTL freeze | 313.536 x 627.072 um; slice 301.536 x 64.8 um | goals in both sign-off configurations |
| Slice sign-off, routed | SIGNOFF PASS | PASS, 29 checks: setup +0.56 ps (`hist_data[10]`), hold +4.5 ps, DRC and LVS clean, 53.25 mW, cell area 4,486.0 um2 | `build/signoff/cvf_slice.full` |
| Slice budgets in their own block | met | met in the slice's sign-off run (lanes 540 ps and 604 ps in, minima -45 ps, broadcasts and reset 560 ps); the history lanes keep 0.56 ps of setup room inside the slice | `build/signoff/cvf_slice.full` |
| Top after the clock tree | met | setup +1.28 ps, hold +9.77 ps (estimated wires); lane budgets +5.8 ps or more at FF, +8.6 ps or more at SS with the lane pads (flow's reading); farthest register 33.3 um from its leaf buffer | tree stage at e0b0f56 |
| Top global route | no overflow | 0 overflow; setup +5.81 ps, hold -23.85 ps on global route's parasitics, on slice 7's lanes, which the stage keeps from its repair | global route at e0b0f56 |
| Top detailed route | no violation | 0 (1 h 23 min, 14 threads, 218,142 um); final stage setup +44.85 ps, hold -22.40 ps on the flow's extraction, before the swap rounds | detailed route at e0b0f56 |
| Top sign-off, routed | SIGNOFF PASS | OPEN: 27 checks pass; `sdc` (west input delays) and `ir` open on pending rows (`tool:`). Register clock-pin slew 37.8 ps of 60 at TT; setup +26.81 ps (func SS), hold +0.60 ps (func and shift FF), output hold +6.78 ps; port skew 29.1 ps of 47.05 at SS; DRC, LVS and routing clean; 434.8 mW, cell area 2,650.7 um2 | `build/signoff/cvf_top.full` (`--record`) |
| Static IR drop of the top | at most 2% | sign-off's `ir`: 5.50% VDD, 4.17% VSS at the slices' strap centres (pending row, `tool:`); own check with each slice's load along its straps and sign-off's per-cell power: 0.887% VDD, 1.186% VSS worst, PLL pins 0.315%/0.325% (0.336%/0.356% in sign-off's solution) | `build/signoff/cvf_top.full`; `make top-check-ir`, `top-check-pll-ir` |
| Flat timing, extracted, both levels | met in both modes, every slice budget in all eight places | PASS: func SS setup across +17.4 ps, in the top +25.3 ps, inside slices +4.9 ps; func FF hold across +27.6 ps, in the top +0.6 ps, inside slices +6.1 ps; shift passes (setup +7,096.9 ps, hold +0.6 ps); every budget met, tightest +4.4 ps at SS (slice 5's history lanes) and +13.9 ps at FF (slice 3's current lanes) | `make flat-timing` (`build/flat`) |
| Data port budgets from the port registers' mean | 400 ps and 500 ps in, 380 ps out (-30 and -50 ps minima) | met: counted from each group's port registers' mean, west inputs setup +11.3 ps and hold +22.6 ps, west outputs +113.9 and +64.4 ps, fused outputs +136.7 and +19.6 ps (the constraints' registers lie 6.2 ps before the west mean and 14.7 ps after the east mean at SS, 0.0 and 9.3 ps before them at FF) | `make flat-timing` (`build/flat`) |
| Lead D of the forwarded clocks | in the interface table's range | west 423.2/318.6/259.0 ps, east 391.0/285.3/223.8 ps at SS/TT/FF, inside the table's ranges | `make flat-timing` (TT in its own session) |
| Top scan runs | every chain shifts, capture passes | 18 chains shift with fixed and random inputs (4,944 cycles, longest 2,408) and the input fanout check passes; 4 capture patterns of 41,294 chain flops equal the synthesized netlists | `make scan` |
| Scan chains of the slice | every flop on a chain | 2 chains of 2,408 shift with fixed and random inputs; fanout check and 8 capture patterns of 4,816 flops pass | `make scan` (`scan-slice`, `scan-slice-random`, `scan-fanout-slice`, `scan-capture-slice`) on the release slice |

## Using it

The sign-off tool is the machine's `signoff` command; only its
`SIGNOFF PASS` counts as signed off. The flow needs OpenROAD-flow-scripts
(`$FLOW_HOME`, ASAP7 platform), Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD, KLayout's Python module (`$PYTHON_EXE`) and
Python 3.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit checks, the four-state reset run
(`tb/xcheck.sh`), `signoff run --only lock,design,bench,coverage,mutants`
at the top and `lock,design,bench` at the slice, the slice's flow to
placement with its floorplan check, and `signoff run --early` on the placed
slice and on the top's synthesized netlist.

Other targets:

| Target | What it does |
|---|---|
| `make rate` | cycle model of the refill schedule, writes `model/sustained_rate.rst` |
| `make cases` | writes the bit-exact case `tests/cases/small` from the reference model |
| `tb/run_bench.sh [RUN ...]` | builds the testbench with Verilator and runs it |
| `make slice-synth` ... `slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-eco`, `slice-views` | the slice's flow stages, its routed ECO and its views (abstract, a timing model and the mean insertion delay at each corner, netlist, SPEF, GDS); the ECO runs a repair round, a sign-off run of it with only parasitics and slack, and a round of threshold swaps against that run |
| `make top-views`, `top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-eco2`, `top-eco3` | the top's flow stages on the slice's views; run `top-place` first, the later stages start from the placed database; `top-eco` repairs what the extracted final database still misses on sign-off's parasitics (`TOP_ECO_SPEF_DIR`; with `TOP_ECO_SWAPS_ONLY=1` by threshold swaps alone); `top-eco2` and `top-eco3` mend by threshold swaps alone what a sign-off run (`TOP_ECO2_SIGNOFF_DIR`, `TOP_ECO3_SIGNOFF_DIR`) and a flat run (`TOP_ECO2_FLAT_DIR`, `TOP_ECO3_FLAT_DIR`) of the round before still report: hold in the other modes, on the capture side where the path has no slower cell left, and the slices' lane windows pin by pin; the third round's database is the one signed off. `make top-rounds` runs the three rounds from the routed top, each with the partial sign-off run and flat run of the round before, and a plan of setup swaps timed on that sign-off run's func sessions (`flow/top/eco_capture_plan.tcl`), then the whole sign-off run |
| `make scan-slice`, `scan-top`, `scan-capture-slice`, `scan-capture-top`, `scan` | shift every chain of the routed slice or the assembled top (Verilator, a few minutes), and capture cycles against the synthesized netlists (Icarus; the top takes about 90 minutes) |
| `make scan-slice-random`, `scan-top-random`, `scan-fanout-slice`, `scan-fanout-top` | the shift test with every functional input random on each cycle, and the fanout of each input group, which back the shift-mode timing exceptions |
| `make exceptions`, `exceptions-bad` | the func-mode cone of the PLL's `LOCK` ends only on its synchronizers' first stages (the proof of its hold exception), and the same check without `test_mode`'s case value, which must fail |
| `make flat-timing`, `clock-lead` | both netlists in `sta` with each slice's SPEF: setup at SS and hold at FF in both modes, every slice port against its budget in all eight places, each data port group's worst slack counted from the mean arrival at its port registers, and the forwarded clocks' lead D at SS, TT and FF against the interface specification |
| `make slice-lanes`, `slice-clock-paths` | the lanes', broadcasts' and reset's own slack inside the signed-off slice at SS and FF, the room it leaves for its budgets (with `SLICE_LANES_WHATIF_SLVT=1`, again with the history lanes' buffers in SLVT); the cell and wire delay of the top's clock path to each slice at SS and FF |
| `make top-check-layout`, `top-check-pll-ir`, `top-check-bumps`, `top-check-ir` | slice utilization, SLVT share, PLL halo and routing over it on the routed top; PLL pin IR drop from the top's sign-off run; the committed bump list against the grid's; the top's static IR drop with each slice's load spread along its supply straps and each top cell at the power of the top's sign-off run (`TOP_IR_RUN`) |
| `make slice-check-floorplan`, `top-check-floorplan` | floorplan and scan checks on the placed levels |
| `make views` | hand-off views of both levels and the PLL, with the slice budgets and a manifest, in `build/views` |
| `make signoff` | every level from a clean build to GDS, the sign-off run of each, every own check above and the views |

`build/` holds every result; each stage reruns when the content of its
inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, pipeline, refill
  schedule, commits, clocks, floorplan, and sizes and margins with the
  slice port budgets.
- `doc/interface.rst`: ports, the forwarded clocks and their lead, the
  register map, resets, and the outcome wherever requests meet.
- `doc/integration.rst`: what an integrator places and connects.
- `doc/design_review.rst`: the review findings and what covers each.
- `tb/README.rst`: the testbench, its runs and the reset cases.
- `runs/index.rst`: the table of runs and their records.

## Closed

- Specification, interface, reference model and refill cycle model; RTL of
  both levels at full size (`WEIGHT_BITS` 3).
- Forwarded clocks `clk_out_west` and `clk_out_east` (`cvf_clock_out`),
  tapped at the fusion clock root ahead of the tree, with generated clocks
  in both modes and minimum delays on every data port (-30 ps in, -50 ps
  out) for the neighbours' 30 ps window. The review rows F1 to F5 and S1
  are in `doc/design_review.rst`.
- The top's own scan chains on `scan_in[17:16]` and `scan_out[17:16]`
  (ring domain 904 flops, fusion domain 1,859), declared in the RTL; the
  slices' sixteen chains are wired in the RTL and the stitch touches no
  slice pin. The reset synchronizers stay plain flops, off every chain, and
  each synchronizer's second stage follows its first on the chain. No chain
  passes between clock trees, so there is no lockup latch.
- Testbench: clocked from the forwarded clocks; the reset cases of the
  requirements (each reset alone in traffic, the first access after each,
  each at its minimum length alone and together from random states, and in
  each cycle of the commit handshake); `hist_ready` checked cycle by cycle
  against the refill occupancy rule; the fused outputs after a fusion
  reset; the commit and reset faults of c62eb5d, each in a phase of an
  existing run. 12 runs pass in 49.2 s one after another, and sign-off's
  `lock`, `design` and `bench` pass at both levels.
- The slice's simulation checkers wait for a functional reset after a scan
  shift, so a gate-level run that shifts chain data into a slice's `rst` no
  longer fires them.
- Slice port budgets derived again from measured figures (lanes 470 and
  570 ps in, 450 ps out, minima -40 and -80 ps); the slice rebuilt against
  them and signed off (`SIGNOFF PASS cvf_slice`, 28 checks).
- Flow fixes in their own stages: the scan swap and stitch above; the PLL
  grid's via stacks split in `flow/top/post_pdn.tcl`; far leaf clock
  buffers moved to their registers and each slice balanced against the
  top's registers from its recorded insertion delay in
  `flow/top/post_cts.tcl`; the forwarded clocks' root buffers kept off the
  tree builder's sinks; one generic routed ECO
  (`flow/common/eco_repair.tcl`) with the flow's dont-use list at both
  levels, which leaves threshold swaps on their wires.
- The power grid lets the core's M7 straps beside the PLL run on through
  its halo and closes the two strap columns that the PLL's edges cut, so
  the broadcast trunks that pass the PLL no longer meet a strap's end; the
  rebuilt top routed with no violation, where both earlier routes had left
  three there.
- The chain outputs' slice budget derived again (600 ps for the top's
  path to the north edge); the slice rebuilt to the same netlist and views
  and signed off again (`SIGNOFF PASS cvf_slice`, run 3).
- Rebuild 3's flow fixes, each in its stage: `test_mode` buffered and
  repeated through the channels (slew 495 ps on rebuild 2; electrical
  passes); global route repairs slew 20% inside the limit; leaves whose
  registers stand apart are split (clock slew passes at TT); each slice
  balanced on its port slacks at both corners over all eight slices
  together; the shift-mode trees balanced (shift port hold passes);
  `scan_out[16]` on `ring_clk` with 10 ps outside (crossings and sdc
  pass); top registers fed by input ports get delay buffers at global
  route where their hold is short.
- Hand-off: `make views` with its manifest, the PLL's abstract drawn into
  the hand-off copy of the GDS (`scripts/pll_gds.py`), and the integration
  guide.
- The hold exception on the PLL's `LOCK` is proved on a netlist (`make
  exceptions`, which `make exceptions-bad` shows failing).
- Top timing closed in sign-off: every slack item of both modes at all
  three corners passes on rebuild 3 after its two ECO rounds. The second
  round (`make top-eco2`) reads a sign-off run of the first round's
  database, takes the outputs' hold against the reference register that
  sign-off names at FF, and mends by threshold swaps alone, so no wire
  changes: four port buffers, four clock buffers of the east gate's
  branch and the buffer of `rst_n`, 9 swaps in all.
- The hand-off views rebuilt from that database with its manifest
  (`make views`), the budget page and the integration guide's pin map
  regenerated from them; shift, random shift, `scan-fanout-top` and the
  capture run pass on its netlist.

- The own IR check stands in for the `ir` row and passes on the signed-off
  top: it spreads each slice's load along its straps, gives each top cell
  the power of the top's sign-off run, reads no Liberty in the solver's
  session, and fails on an unreadable or non-finite power line (seen on a
  doctored file).
- The slice budgets derived again from flat timing on the signed-off top,
  with the slice's own room measured for lanes, broadcasts and reset
  (`make slice-lanes`), and the history lanes padded in SLVT in the slice's
  tree stage.

- The top's tree stage balances each slice on its lanes' budget margins
  at SS and FF, with sign-off's port reference at each corner; global
  route keeps its repair off the lane nets; the routed ECO's clock trim
  searches the delay buffers' thresholds on the same margins
  (`flow/top/slice_budgets.tcl`).

- Rebuild 6's closure by threshold swaps: the shift hold of `rst_n`,
  whose path had no slower cell left, is mended on the capture side (the
  synchronizer's first flop and its leaf clock buffer to SLVT), each step
  timed in fresh sessions of that mode and corner as sign-off reads them
  (`flow/top/eco_capture_plan.tcl`); the slices' lane windows are widened
  pin by pin on a flat run's margins, by clock buffers of one slice alone,
  singly or in pairs, and lane port buffers (`flow/top/eco_lanes.tcl`).
  Flat timing passes on the result.
- The history lanes' budget is 604 ps (104 ps for the top): slice 7's
  lanes had a window between SS and FF that no swap could open, and the
  slice keeps 8.7 ps of setup room against it (*Slice sign-off run 5*).

- The hand-off views rebuilt from rebuild 6's third round (`make views`
  with that database, slice run 5 and the third round's flat run; 35-line
  manifest), the budget page regenerated from them with every margin
  positive, and the integration guide's power, IR and open items brought
  to that top.

- The routed ECO judges and repairs setup as sign-off's modes do, with
  `scan_en` held at 0, and a round of threshold swaps judges setup by the
  sign-off run that it reads. The slice's ECO ends with such a round
  against a partial sign-off run of its first round, as the top's rounds
  do. On the slice that a clean build made from synthesis, the two rounds
  (run by hand) give `SIGNOFF PASS cvf_slice` (*Release runs*).

- The top's commit and reset control (c62eb5d). The next commit waits
  until the previous frame's last pixel has left, however long the pause
  before that pixel. A `COMMIT` written just after a ring reset waits for
  the commit that the reset orphaned, is applied to the next frame and is
  acknowledged with that frame's number. `FUSE_RESET` clears once `LOCK`
  returns, whichever edge the fusion reset's end and `LOCK`'s return reach
  the ring domain at. Each fault has a bench phase that fails on the RTL
  before the mend (*Commit and reset faults of the top*).
- The func constraints count each data port group, west (`cur_*`,
  `hist_*`) and east (`fused_*`), from the mean clock arrival at its own
  port registers, in the top and inside the slices, which is where the
  forwarded clocks' lead D is measured (`flow/top/port_reference.tcl`,
  90115aa). The tree stage's balance, the swap rounds and flat timing
  read the same groups, and flat timing checks each group's worst port
  slack counted from that mean (f6d21ab). The rebuilt top meets every
  group's budgets there (*Top rebuilt from its tree stage at e0b0f56*).
- The documents give the reset lengths and `FUSE_HOLD`'s minimum in cycles
  that hold at every PLL setting, the bound within which `FUSE_RESET`
  clears, the wait for `LOCK` to fall and rise in the PLL procedure, the
  ring reset at other divider settings, and the refill schedule's row count
  as the design has it. The cycle model counts that way with `--row-edge
  earlier`, and `make rate` gives the same table with it.

- The top of the present RTL and constraints laid out on the release
  slice, from its clock tree stage on by the flow of e0b0f56, routed with
  no violation, and closed by the swap rounds (`make top-rounds`). The
  rounds set the west input delays again, per corner, as sign-off counts
  them, and take the setup swaps from a plan timed on the sign-off run's
  own func sessions (`flow/top/eco_input_delays.tcl`,
  `flow/top/eco_capture_plan.tcl`): every slack item of both modes
  passes, and flat timing passes with every budget met. The scan runs,
  the LOCK exception's proof and the hand-off views (`make views`, 33
  views with their manifest) are made from that database.
- The tree stage splits a leaf whose clock pins read over its limit
  where the larger of its two groups' extents is least, so registers that
  stand apart go to different buffers (`flow/top/post_cts.tcl`, e0b0f56):
  the farthest register stands 33.3 um from its leaf buffer, and sign-off
  reads 37.8 ps of clock-pin slew at TT (limit 60).
- The testbench checks both ready outputs low from edge 4 after power-on,
  as after any fusion reset, and does not count transfers at edges 1 to
  3, before the power-on reset has reached them (73251f7); the interface
  specification states the power-on case (Resets).

## Open

- The top gives `SIGNOFF OPEN`, not `SIGNOFF PASS`
  (`build/signoff/cvf_top.full`): the two items below stand on pending
  rows.
- Pending rows, each with a `tool:` reason in `signoff/pending`: `ir`
  (the check feeds each slice's current in at the centre of its straps:
  5.50% VDD, 4.17% VSS; the own check that stands in, `make
  top-check-ir`, passes at 0.887% and 1.186%) and `sdc` input_delay/func
  (sign-off counts every port delay from the mean over the fusion clock's
  registers, the interface specification from each group's own port
  registers; the west group's reference lies 19.3 ps before sign-off's
  mean at SS, so the item reads 380.7 and 480.7 ps against 400 and 500
  ps). Flat timing's port check stands in for the second.
- The constraints can refer a port delay only to a pin, so each group
  counts from the register nearest its mean, and the distance moves with
  each clock tree: in flat timing on the rebuilt top that register lies
  14.7 ps after the east group's mean at SS and 9.3 ps before it at FF,
  so the timer reads the fused outputs' setup 14.7 ps and their hold 9.3
  ps looser than the interface specification counts them, and the west
  inputs' setup 6.2 ps looser. Flat timing's port check counts from the
  mean itself and passes (fused outputs +136.7 and +19.6 ps); sign-off's
  sessions, with the slices as blocks, take their own nearest register.
- The flow's own stages, up to the final report, count each port group
  from one register for both corners (`flow/top/port_reference.tcl`):
  on the rebuilt top sign-off's register for the west inputs lay 41.8 ps
  after the flow's at SS and 27.3 ps at FF, so the final report read
  hold misses at the port registers (-22.40 ps at `line_valid[0]`) that
  sign-off does not see, and their setup too well. That register,
  `u_frame_ctrl/rot[158]`, is clocked behind the clock gate
  `u_active_gate`, whose input wire reads 81.1 ps through the gate on the
  placement estimate and 40.4 ps on global route's parasitics, so global
  route read the slices' lanes up to 23.85 ps short of hold at FF. Only
  the swap rounds count as sign-off does; a fix in the stages needs the
  top rebuilt.
- Global route keeps its repair off the lane nets, but its list
  (`flow/top/pre_global_route.tcl`) takes the nets on both sides of the
  buffer that drives each slice pin, which for the padded lanes of slices
  2 and 5 is the lane pad, so the port nets ahead of the pads were
  repaired: on the rebuilt top 539 hold buffers came in at global route,
  among them two (about 58 ps at SS) on `hist_data[323]` ahead of its
  pad into slice 5, and the second swap round took 40 of slice 5's lane pads to
  faster thresholds to meet their budget (+4.4 ps at SS in flat timing).
- The routed ECO's swaps for output hold check setup only at their own
  port, and those for other hold misses only at their own endpoint, not
  through every path of the swapped cell; a round of swaps alone stops on
  any setup item that the sign-off run of its base fails.
- Not rebuilt in one run: the release build's slice came from `make
  signoff` at 90115aa; the top's synthesis, floorplan and placement from
  that build (the flow of 8a0c82e), and its stages from the clock tree on
  from e0b0f56 in the same folder (`make top-grt`, then `make top-final
  top-check-floorplan top-check-bumps`), the base parasitics and swap
  rounds by the commands of `make top-rounds` in a script, whose last
  sign-off run, at e0b0f56, was stopped on the bench's power-on fault and
  run again at 73251f7 with `--record`; the slice's ECO stamp was
  written again by hand after a stopped run had removed it, with the
  hash of its inputs at 744ca21, which equals the hash that its views'
  stamp was made from (*Release build at 90115aa*).
- Bench coverage of the commit and reset faults: the first fault was not
  run at `WEIGHT_BITS` 5, which the bench's reference does not model; no
  phase holds `FUSE_HOLD` for exactly its minimum length; the ring reset
  of the second fault starts at one phase of the handshake only
  (*Commit and reset faults of the top*, What the phases do not cover).
  The top's mutant run keeps one survivor, `withdrawn` in `cvf_frame_ctrl`
  stuck at 0: the ring domain's wait for an idle fusion domain covers a
  commit orphaned by a ring reset at every specified clock and reset
  length, so no stimulus within the specification tells the two apart
  (`tb/README.rst`, Mutants).
- The PLL procedure of the integration guide writes `PLL` right after
  `FUSE_HOLD` without waiting for `FUSE_RESET`, so the dividers can change
  in the fusion domain's last cycles before its reset, and its third step
  waits for `LOCK` to fall, which a `PLL` write that leaves the dividers
  unchanged never makes happen.
- Margins are thin where the swap rounds closed them: on the rebuilt
  top sign-off's worst hold is +0.60 ps in func and shift at FF (inside
  the top, `u_frame_ctrl/trans[26]` into `bc_gt_data[0]`'s scan input),
  the fast timing model's own session read -0.24 ps of hold inside the
  top, the tightest slice budget in flat timing is +4.4 ps at SS (slice
  5's history lanes), and the slice's own setup room on its history
  lanes is 0.56 ps (`hist_data[10]`). Slices 5 and 7 take their clocks
  over long legs with no channel for a repeater, which leaves their
  lanes a window of a few ps between SS and FF.
- The flow's own reading of the lane budgets in the top's two-corner
  session stood up to 12 ps more pessimistic than flat timing at SS on
  slices 0 and 7 of rebuild 6 (4 ps on rebuild 5). About 4 ps of it is
  the views' insertion delay, taken with an ideal edge at the slice's
  `clk` where the pins see 18 to 22 ps of slew at SS; the rest was not
  traced. The third swap round uses only that session's changes on top of
  a flat run's margins, but the tree stage's balance still reads it.
- A routed ECO round that inserts buffers does not route clean on the
  top (rebuild 3's second round, 677 violations; rebuild 6's first, 669
  after three passes, M1 and M2 spacing over the whole die, cause not
  found); rounds of threshold swaps alone stand in for it.
- Release 1.0 has not been made: the release build signs the slice off,
  and the top gives `SIGNOFF OPEN` on two pending rows, not `SIGNOFF
  PASS`; its stages ran in one folder over several starts rather than in
  one `make signoff`. Earlier clean builds, of 24fcc56, 297ec9b,
  1997cb1, 628c857 and d0b3939, are recorded under *Release runs*.
- On a development top built from the clean build's slice views, the
  three swap rounds close sign-off's func hold, but the slices' lane
  budgets in flat timing fail at FF on slices 0, 3, 5 and 7 (up to -5.0
  ps), with 6 to 64 ps of the same budgets to spare at SS: the slices'
  clocks sit late in their windows, the tree stage's reading of the
  windows differs from the routed one by -14 to +19 ps from slice to
  slice, and threshold swaps move a slice's clock too little at FF
  (*Development top: the second and third rounds*, *Where the slices'
  clocks move between the stages*). The clock legs of slices 0 and 7
  read 11.5 to 15.3 ps at FF in sign-off's extraction against 6.5 to 6.7
  ps on global route's parasitics, one from capacitance and one from
  resistance, so no layer correction fits both; a routed ECO that changes
  a slice's delay buffers rerouted the whole die and stopped on DRT-1231
  (*The slices' clock legs at the two ends of the flow*). The east forwarded clock's lead D
  read 377.3 to 379.7 ps at SS there, under the interface specification's
  380 ps; the swap rounds now centre D by the threshold of the wrapper's
  buffers (ff31aab), and on that top all six figures then pass (east
  392.1 ps at SS; *The forwarded clocks' lead in the swap rounds*).
- The routed ECO's detailed route can end with router violations, and the
  stage does not fail on them: the slice's first round on the clean build
  ended with 356 (353 spacing markers between the window buffers' entry
  clock nets and the rails, one short, one cut spacing, one recheck), and
  slice route 6's ECO with 393 of the spacing kind. Sign-off's `routing`,
  `drc` and `lvs` passed on both slices; the cause was not traced.
- Mutants that no test can tell from the design, listed by the slice's run:
  the gate table's write strobe in reset (every commit rewrites all 64
  entries first) and the write buffer's entry enable without `push`, twice
  (it writes only a free slot).
- `bc_gt_data` samples the gate table every cycle between commits; it is
  written into the slices only with `bc_gt_we`, and the crossing check
  takes it as qualified by the commit handshake.
