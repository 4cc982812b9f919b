# Jundiai-CVF

Jundiai-CVF is the temporal cost-volume fusion unit of a stereo depth video
SoC. It fuses each pixel's 64-plane cost volume with the previous frame's
fused volume, warped by ego motion, at one pixel per cycle from its own PLL
at 1.0625 GHz (941 ps) in ASAP7. The top level `cvf_top` holds the address
generator, the history refill sequencer, the register ring node and the PLL,
and eight hardened copies of `cvf_slice`, each owning 8 disparity planes in
eight `fakeram_256x64` SRAMs. Two forwarded clocks, `clk_out_west` and
`clk_out_east`, carry the fusion clock to the neighbours on the data ports.

![Routed top of rebuild 3 after its ECO rounds: eight slices, the band with the PLL in the middle](runs/top_routed.png)

The design is **not signed off**. The slice gives `SIGNOFF PASS cvf_slice`
(*Slice sign-off run 3*). The top, rebuilt from its RTL a third time (flow
of c198d7b), routed with no violation and repaired by two routed ECO
rounds, gives `SIGNOFF OPEN cvf_top (not signed off): 28 passed; open:
ir` (`build/signoff/cvf_top.rebuild3_eco2`, configuration of 8d13d1d):
every check passes but `ir`, whose pending row records that the tool
feeds each slice's current in at the centre of its straps (5.49% VDD,
4.16% VSS, read again with signoff 1.6d). The project's own IR check,
which stands in for that row, passes on this database (0.775% VDD,
1.142% VSS worst, the slices 0.35 to 0.54%) since it takes each top
cell's power from the sign-off run and reads no Liberty in the solver's
session (*The IR check's power and its Liberty*). Flat timing of both
levels still fails on that database: a history lane into slice 0 misses
setup by 17.4 ps, and the slice lane budgets are missed.

Those budgets have since been derived again from flat timing (lanes 540
and 600 ps in, minima -45 ps, broadcasts and reset 560 ps), and the slice
now pads its history lanes with SLVT buffers. The slice built that way
gives `SIGNOFF PASS cvf_slice` (*Slice sign-off run 4*,
`build/signoff/cvf_slice.run4`: setup +7.9 ps, hold +4.6 ps, 53.3 mW);
its scan chains shift and capture (*Slice route 6* in *Scan
simulation*). The top's tree stage now balances each slice on its lanes'
budget margins at SS and FF, read with the port reference that sign-off
takes at each corner, and global route keeps its repair off the lanes
(*Balancing the slices on their budgets*). *Top rebuild 6*, on that
slice (flow of commit 7ecbc13), routed with no violation (+10.15 ps of
setup in its final report) and was repaired by two rounds of threshold
swaps. Its sign-off run (`build/signoff/cvf_top.rebuild6_eco2`) gives
`SIGNOFF FAIL cvf_top: 27 passed; failed: slack; open: ir` (*Top sign-off
on rebuild 6's second round*). The one miss is the shift-mode hold of
`rst_n` into the fusion reset synchronizer at FF, -4.5 ps; drc, lvs and
levels pass. The project's IR check passes on it (0.736% VDD, 1.041%
VSS). Flat timing
on it (*Flat run on top rebuild 6's second round*) passes every slack of
both modes (across the edges +19.4 ps at SS, +5.0 ps at FF) and misses
slice budgets on 113 pins by 0.7 ps at most (slices 5 and 7). The
signed-off figures below are still rebuild 3's. Rebuilds 4 and 5 were timed on slice run 3's views
whatever slice they were given, which `top.mk` now prevents. Unless a row
says otherwise, the figures below come from the signed-off top and the
slice inside it (*Slice sign-off run 3*). The picture above is rebuild
3's signed-off database.

**RTL freeze** is declared with the outline of 313.536 x 627.072 um
(the specification, Sizes and margins), which the specification's limits
now hold as a goal at each level. The RTL last changed in f775466
(forwarded clocks, the top's chain ports, and the slice's simulation
checkers, which synthesis drops).

## Targets and results

Slice figures come from *Slice sign-off run 3*, on the slice built by the
flow of commit 2fb19b5 (slice route 4, whose netlist and timing views equal
route 3's). Top figures come from *Top rebuild 3*, built by the flow of
c198d7b, repaired by the ECO of 8d6c18e and the round of threshold swaps
of 8d13d1d, and from the sign-off run on that database
(`build/signoff/cvf_top.rebuild3_eco2`, configuration of 8d13d1d), with
earlier runs where named. Flat timing and the views come from the same
database (*Flat run on the swap round of top rebuild 3*, commit 535f0cb).
Timing is setup at the
slow corner with scan flops, clock gates, 5% OCV and 30 ps uncertainty, hold
at the fast corner; before routing it uses estimated wires. At the top it
rests on the slices' timing models, and everything rests on the
typical-only SRAM view.

| Target | Specification | Result | Run |
|---|---|---|---|
| Output bit-exact to the reference model | every pixel | 6,144 of 6,144 pixels (`vectors`), own scoreboard in 11 more runs | testbench, 12 runs pass in 32.9 s |
| Fixed latency | at most 24 cycles | 17, checked on every pixel | testbench |
| Sustained throughput, ego-motion workload | at least 0.85 pixel/cycle | 1.00 | `workload` |
| Sustained throughput, refill cycle model | at least 0.85 | 0.90 at a flow residual of -24, 1.00 at 0 | `make rate` |
| Slice cells | about 24,000 | 27,738 after synthesis | Slice sign-off run 3 |
| Top cells | about 16,000 | 15,605 placed (2,767 flops: 2,763 scan flops in chains of 904 and 1,859, and the 4 reset synchronizer flops); cell area 2,636.8 um2 routed | Top rebuild 3, placement and sign-off |
| SLVT share | at most 32% | top 16.9% placed, 15.0% of 18,731 cells on the signed-off database; slice 17.0% of 32,820 | Top rebuild 3, placement; *Layout checks on top rebuild 3* |
| Slice utilization | 52% | 52% placed, 54% routed | Slice rebuild, route 3 |
| Outline | 2:1 rectangle, fixed at RTL freeze | 313.536 x 627.072 um; slice 301.536 x 64.8 um | goals in both sign-off configurations |
| Slice sign-off, routed | SIGNOFF PASS | PASS, 28 checks: setup +5.6 ps, hold +3.8 ps, DRC and LVS clean, 53.2 mW | Slice sign-off run 3 |
| Slice budgets in their own block | met | first budgets (lanes 470/570 ps in, 450 ps out, chain outputs 600 ps, minima -40/-80 ps): met in run 3; derived budgets (lanes 540/600 ps, minima -45 ps, broadcasts and reset 560 ps): met in run 4, history lanes +12.7 ps at SS and +5.9 ps at FF | Slice sign-off runs 3 and 4 |
| Top after the clock tree | met | setup +0.37 ps, hold +7.35 ps (estimated wires); 12 leaves split; shift-mode trees 12.7 ps apart | Top rebuild 3 |
| Top global route | no overflow | 0 overflow; setup -20.4 ps on slice 0's history lanes on global route's clock estimate, hold +4.78 ps | Top rebuild 3 |
| Top detailed route | no violation | 0 (1 h 46 min, 8 threads) | Top rebuild 3 |
| Top sign-off, routed | SIGNOFF PASS | OPEN: 28 checks pass, only the `ir` row open (pending, `tool:`); setup +8.3 ps, hold +4.3 ps (func FF), +0.5 ps (shift FF), output hold +4.5 ps, port skew 35.1 ps of 47.05, clock slew 45.3 ps of 60; DRC, LVS and routing clean; 434.0 mW, cell area 2,639.7 um2. The first ECO round alone failed on output hold (-5.5 ps) and shift hold (-1.9 ps) | `build/signoff/cvf_top.rebuild3_eco2`; `build/signoff/cvf_top.rebuild3_eco` |
| Static IR drop of the top | at most 2% | sign-off's `ir`: 5.49% VDD, 4.16% VSS at the slices' strap centres (pending row, `tool:`); own check with each slice's load along its straps and sign-off's per-cell power: 0.775% VDD, 1.142% VSS, the slices 0.35 to 0.54%, PLL 0.315/0.326% | `build/signoff/cvf_top.ir_retry_1226`; *The IR check's power and its Liberty* |
| Flat timing, extracted, both levels | met in both modes, every slice budget in all eight places | FAIL: setup across -17.4 ps (`hist_data[33]` into slice 0, 127 endpoints), in the top +12.9 ps, inside slices +5.6 ps (func SS); hold across +2.0 ps, in the top +4.3 ps, inside slices +7.0 ps (func FF); shift passes (hold +4.8 ps); lane budgets missed at SS on every slice, 1,029 pins, worst -44.0 ps, and at FF on slice 7's lanes, 128 pins, worst -3.1 ps | Flat run on the swap round of top rebuild 3 |
| Top rebuild 6 on the signed-off slice route 6 (not signed off) | SIGNOFF PASS, flat timing met | routed 0 violations, final setup +10.15 ps; after two swap rounds sign-off fails only the shift hold of `rst_n` at FF (-4.5 ps), `ir` pending; flat: every slack passes (across +19.4 ps SS, +5.0 ps FF; shift passes), budgets missed on 113 pins by 0.7 ps at most (slices 5, 7) | *Top rebuild 6*, `build/signoff/cvf_top.rebuild6_eco2`, *Flat run on top rebuild 6's second round* |
| Lead D of the forwarded clocks | in the interface table's range | west 429.0/325.1/266.2 ps, east 401.1/297.4/237.5 ps at SS/TT/FF, inside the table's ranges | Flat run on the swap round of top rebuild 3 |
| Top scan runs | every chain shifts, capture passes | on the signed-off netlist: 18 chains shift with fixed and random inputs (4,944 cycles), the input fanout check passes, and 4 capture patterns of 41,291 flops equal the synthesized netlists | Scan simulation, Top rebuild 3 |
| Scan chains of the slice | every flop on a chain | 2 chains of 2,408 shift with fixed and random inputs; fanout check and 8 capture patterns pass | `make scan-slice`, `scan-slice-random`, `scan-fanout-slice`, `scan-capture-slice` on slice route 4 |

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
| `make slice-synth` ... `slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-eco`, `slice-views` | the slice's flow stages, its routed ECO and its views (abstract, a timing model and the mean insertion delay at each corner, netlist, SPEF, GDS) |
| `make top-views`, `top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-eco2` | the top's flow stages on the slice's views; run `top-place` first, the later stages start from the placed database; `top-eco` repairs what the extracted final database still misses on sign-off's parasitics (`TOP_ECO_SPEF_DIR`; with `TOP_ECO_SWAPS_ONLY=1` by threshold swaps alone), and `top-eco2` mends by threshold swaps alone what a sign-off run of that database (`TOP_ECO2_SIGNOFF_DIR`) still reports; its database is the one signed off |
| `make scan-slice`, `scan-top`, `scan-capture-slice`, `scan-capture-top`, `scan` | shift every chain of the routed slice or the assembled top (Verilator, a few minutes), and capture cycles against the synthesized netlists (Icarus; the top takes about 90 minutes) |
| `make scan-slice-random`, `scan-top-random`, `scan-fanout-slice`, `scan-fanout-top` | the shift test with every functional input random on each cycle, and the fanout of each input group, which back the shift-mode timing exceptions |
| `make exceptions`, `exceptions-bad` | the func-mode cone of the PLL's `LOCK` ends only on its synchronizers' first stages (the proof of its hold exception), and the same check without `test_mode`'s case value, which must fail |
| `make flat-timing`, `clock-lead` | both netlists in `sta` with each slice's SPEF: setup at SS and hold at FF in both modes, every slice port against its budget in all eight places, and the forwarded clocks' lead D at SS, TT and FF against the interface specification |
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
  reset. 12 runs pass in 32.9 s. The top's mutant run has no survivor.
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

## Open

- The top gives `SIGNOFF OPEN`, not `SIGNOFF PASS`: the `ir` row of the
  pending list stands. Tried again with signoff 1.6d on the final
  database, the check still feeds each slice's current in at the centre
  node of each M6 strap (5.49% VDD, 4.16% VSS at the slices), which the
  current file shows (*Top sign-off on rebuild 3's swap round*). The own
  check that stands in, `make top-check-ir`, passes on that database with
  each slice's load spread along its straps and each top cell at the power
  of the sign-off run (*The IR check's power and its Liberty*); it had
  failed there while its solver session read the cells' Liberty, which
  made the solver ignore the set power of those cells.
- Flat timing fails on the signed-off database: a history lane into slice
  0 misses setup by 17.4 ps in flat timing (127 endpoints across the
  edge), which sign-off passes through the slice's timing model, and the
  first lane budgets (470 and 570 ps at most, -40 ps at least) are missed
  at SS on every slice and at FF on slice 7. The cause was measured: the
  top's input delays count from a reference register whose late derate
  alone takes 43 ps at SS, which the first budgets left out, and the far
  slices' clock legs are long wires, so those slices stand further ahead of
  the top's registers at SS than at FF. The budgets were derived again
  (lanes 540 and 600 ps, minima -45 ps, broadcasts and reset 560 ps), the
  slice pads its history lanes in SLVT (about 4 ps of setup at SS for each
  ps of hold at FF), the tree stage repeats the clock legs in the channels
  and trims each slice's delay buffers by threshold, and the balance takes
  setup 20 ps short of the slice model. On top rebuild 4 flat timing
  still failed (-21.7 ps across at SS, 259 budget pins); on rebuild 5 it
  read -0.2 ps across at SS and missed budgets on 201 pins at SS (worst
  -20.0 ps, slices 5 to 7) and 156 at FF (slice 0) (*Flat run on top
  rebuild 5*). The balance on the budgets themselves followed (top
  rebuild 6, above).
- The shift-mode hold of `rst_n` passes by 0.5 ps only on rebuild 3.
- The flow's hold repair at global route reads the slice lanes' hold
  short on global route's estimate (44 hold buffers ahead of slices 5 to
  7's lane port buffers on rebuild 6's first global route, 17.7 to 22.8 ps
  of their budget at SS). The stage now keeps its repair off the lane nets
  and leaves their hold to the routed ECO on sign-off's parasitics.
- The lane budgets leave a thin window for the slices whose clocks come
  over long legs (the legs across slices 4 and 5, 114 and 79 um, have no
  channel for a repeater). On rebuild 6's second round flat timing misses
  slice 5's lanes at FF by up to 0.7 ps (its delay buffers and its lanes'
  port buffers have no slower or faster threshold left) and slice 7's by
  0.4 ps at SS and 0.2 ps at FF. The top session's reading of the budgets
  at SS is up to 12 ps more pessimistic than flat timing on slices 0 and
  7 (4 ps on rebuild 5); the cause was not found, and that reading moved
  slice 7 earlier in the second round.
- Rebuild 6's sign-off fails the shift-mode hold of `rst_n` into
  `u_fuse_reset_sync/reset_meta` at FF: -6.8 ps on the first round, -4.5
  ps after its port buffer went to RVT; no threshold is left on that path,
  and a delay buffer needs a routed ECO round (next item).
- A routed ECO round that inserts buffers does not route clean on the
  top (rebuild 3's second round, 677 violations; rebuild 6's first, 669
  after three passes, M1 and M2 spacing over the whole die, cause not
  found); rounds of threshold swaps alone stand in for it.
- Release 1.0 has not been made. A `make signoff` from a clean checkout
  of 24fcc56 with an empty build folder signed the slice off again
  (`SIGNOFF PASS cvf_slice`, routed netlist equal to *Slice sign-off run
  3*'s) and rebuilt the top up to its final stage with rebuild 3's netlist,
  byte for byte; it was stopped ahead of the ECO rounds, whose flow has
  changed since (*Clean build of 24fcc56*).
- Mutants that no test can tell from the design, listed by the slice's run:
  the gate table's write strobe in reset (every commit rewrites all 64
  entries first) and the write buffer's entry enable without `push`, twice
  (it writes only a free slot).
- `bc_gt_data` samples the gate table every cycle between commits; it is
  written into the slices only with `bc_gt_we`, and the crossing check
  takes it as qualified by the commit handshake.
