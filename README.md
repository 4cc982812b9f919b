# Jundiai-CVF

Jundiai-CVF is the temporal cost-volume fusion unit of a stereo depth video
SoC. It fuses each pixel's 64-plane cost volume with the previous frame's
fused volume, warped by ego motion, at one pixel per cycle from its own PLL
at 1.0625 GHz (941 ps) in ASAP7. The top level `cvf_top` holds the address
generator, the history refill sequencer, the register ring node and the PLL,
and eight hardened copies of `cvf_slice`, each owning 8 disparity planes in
eight `fakeram_256x64` SRAMs.

![Routed top: eight slices, the band with the PLL in the middle](runs/top_routed.png)

The design is **not signed off**. The slice `cvf_slice` is routed and gives
`SIGNOFF PASS cvf_slice` in a whole sign-off run. The top `cvf_top` is
routed to a merged GDS at full size through two routed ECOs, and its third
whole sign-off run (*Top sign-off run 3*) ends in `SIGNOFF OPEN`: 25 checks
pass, among them slack and electrical in both modes at every corner,
routing, LVS, DRC, crossings and clock slew, and what fails is only the
four rows of the pending list: the slices' rewired `scan_in` in equiv and
rtl and IR drop on the check's lumped slice model (all three with reasons
starting 'tool:'), and one gate-level test. Flat timing across both levels
still fails (below).

**RTL freeze** is declared with the outline of 313.536 x 627.072 um
(the specification, Sizes and margins). The RTL last changed in f2ad5eb;
later RTL changes need a reason from a report, a review finding or a
failing test.

## Targets and results

Slice figures come from the slice's sign-off run at f262354 (the slice's
sources and flow are unchanged since). Top figures come from the runs named:
route 3 is the top's flow at cb4d39c, ECO 3 is `flow/top/eco.tcl` of 9ebd6b5
with the renaming of 9859c2f, ECO 4 is `flow/top/eco_fix.tcl` of 31c19a7,
*Top sign-off run 2* (ECO 3) used the configuration of 9859c2f and *Top
sign-off run 3* (ECO 4) that of 31c19a7 with `-D top_variant=eco_fix`. Timing is setup at the slow corner with
scan flops, clock gates, 5% OCV and 30 ps uncertainty, hold at the fast
corner; before routing it uses estimated wires. At the top it rests on the
slices' timing models, and everything rests on the typical-only SRAM view.

| Target | Specification | Result | Run |
|---|---|---|---|
| Output bit-exact to the reference model | every pixel | 6,144 of 6,144 pixels (`vectors`), own scoreboard in 11 more runs | testbench, 12 runs pass |
| Fixed latency | at most 24 cycles | 17, checked on every pixel | testbench |
| Sustained throughput, ego-motion workload | at least 0.85 pixel/cycle | 1.00 (0.96 with one shift per frame) | `workload`, `residual` |
| Sustained throughput, refill cycle model | at least 0.85 | 0.90 at a flow residual of -24, 1.00 at 0 | `make rate` |
| Slice cells | about 24,000 | 27,738 after synthesis, 29,775 placed | Weight precision trial, Slice placement run 5 |
| Top cells | about 16,000 | 15,573 placed (2,767 scan flops, 16 lockup latches), 18,709 after ECO 4 with the tree's and repair's buffers | Top placement run 16, Top sign-off run 3 |
| Slice utilization | 52% | 51.7% placed, 54.0% routed with taps | Slice placement run 5, Layout checks of the top |
| SLVT share | at most 32% | slice 17.3%, top 14.9% (ECO 3) | `make top-check-layout` on ECO 3 |
| Outline | 2:1 rectangle, fixed at RTL freeze | 313.536 x 627.072 um | Sizes and margins |
| Slice sign-off, routed | SIGNOFF PASS | PASS: setup +4.6 ps, hold +4.9 ps at FF, IR drop within 1.0%, DRC and LVS clean, 52.8 mW | Slice sign-off |
| Top setup and hold after the clock tree | met | +1.4 ps, +9.9 ps (estimated wires) | Top tree 9 |
| Top global route | no overflow | 0 overflow; -2.7 ps after repair on its parasitics | Top global route 5 |
| Top detailed route | no violation | 0 after ECO 3 and ECO 4 (route 3 left 3 at the PLL halo) | Top routed ECO |
| Top DRC and LVS | clean | clean: no judged DRC marker (404 of 2,016 windows sampled), no short or open | Top sign-off runs 2 and 3 |
| Top setup, extracted | met in both modes | func +16.0 ps SS, +149.4 TT, +202.8 FF; shift +4.31 ns | Top sign-off run 3 |
| Top hold, extracted | met in both modes | func +5.4 ps SS, +13.1 TT, +9.0 FF; shift +25.6 SS, +16.7 TT, +6.6 FF; output hold +18.1 ps (shift ports were -135.6 on route 3) | Top sign-off run 3 |
| Clock slew at registers, typical | at most 60 ps | 39.8 ps (was 96 ps on route 3) | Top sign-off run 3 |
| Slew and capacitance | Liberty's limits | no pin over at any corner (ECO 3 had 9, on its HB1xp67 buffers) | Top sign-off run 3 |
| No cell in the PLL halo, no signal below M7 over it | none | none | `make top-check-layout` on ECO 3 and ECO 4 |
| Scan chains, top and slices | every flop on a chain but the reset synchronizers | 16 chains, 41,291 of 41,295 flops, the four reset synchronizer flops off; shift and random-input shift pass on ECO 4, and 4 capture patterns on ECO 3 | Scan simulation |
| Top static IR drop | 2.0% per rail, 1.5% at the PLL pins | own check with the slices' load along their straps: 1.255% VDD, 0.952% VSS, PLL 0.32% / 0.34% (ECO 4); the sign-off check's lumped model: 5.46% / 4.14% | Top static IR drop with split slice pins, Top sign-off run 3 |
| Top power | - | 431.4 mW on the bench's workload (424.5 mW slices and PLL) | Top sign-off run 3 |
| Flat timing across both levels | met | misses on ECO 4: setup across -8.2 ps, hold -3.1 ps inside a slice (top +9.0 ps); budgets fail on 1,027 pins at SS | Flat timing, flat run 3 |

## Using it

The sign-off tool is the machine's `signoff` command; only its
`SIGNOFF PASS` counts as signed off. The flow needs OpenROAD-flow-scripts
(`$FLOW_HOME`, ASAP7 platform), Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD and Python 3.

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
| `make slice-synth` ... `slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-final`, `slice-eco`, `slice-views` | the slice's flow stages and hand-off views |
| `make top-views`, `top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-eco-names` | the top's flow stages on the slice's models; run `top-place` first, the later stages start from the placed database; `top-eco` is the routed ECO (shift-mode clock and hold, scan and clock-tree repairs, the PLL grid's via stacks), and `top-eco-names` renames its nets that share a cell's name and writes the final views again; that database is the one signed off |
| `make scan-slice`, `scan-top`, `scan-capture-slice`, `scan-capture-top`, `scan` | shift every chain of the routed slice or the assembled top (Verilator, a few minutes), and capture cycles against the synthesized netlists (Icarus; the top takes about 90 minutes) |
| `make scan-slice-random`, `scan-top-random`, `scan-fanout-slice`, `scan-fanout-top` | the shift test with every functional input random on each cycle, and the fanout of each input group, which back the shift-mode timing exceptions |
| `make exceptions`, `exceptions-bad` | the func-mode cone of the PLL's `LOCK` ends only on its synchronizers' first stages (the proof of its hold exception), and the same check without `test_mode`'s case value, which must fail |
| `make flat-timing` | both netlists in `sta` with each slice's SPEF, setup at SS and hold at FF in both modes, and every slice port against its budget in all eight places; needs the routed top and both sign-off runs |
| `make top-check-layout`, `top-check-pll-ir`, `top-check-bumps`, `top-check-ir` | slice utilization, SLVT share, PLL halo and routing over it on the routed top; PLL pin IR drop from the top's sign-off run; the committed bump list against the grid's; the top's static IR drop with each slice's load spread along its supply straps |
| `make slice-check-floorplan`, `top-check-floorplan` | floorplan and scan checks on the placed levels |
| `make signoff` | every level from a clean build to GDS, the sign-off run of each, then every own check above |

`build/` holds every result; each stage reruns when the content of its
inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, pipeline, refill
  schedule, commits, clocks, floorplan, and sizes and margins.
- `doc/interface.rst`: ports, register map, and the outcome wherever
  requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/index.rst`: the table of runs and their records.

## Closed

- Specification, interface, reference model and refill cycle model.
- RTL of both levels at full size, `WEIGHT_BITS` 3 from the trial synthesis;
  RTL freeze with the outline 313.536 x 627.072 um.
- Testbench: 12 runs pass bit-exact in 28 s; `signoff` lock, design, bench,
  coverage and mutants pass at the top (coverage is in CI), lock, design
  and bench at the slice.
- The slice routed, with an ECO stage for its last hold and clock-slew
  misses: `SIGNOFF PASS cvf_slice` (27 checks pass, 7 have nothing to
  judge), figures in `runs/signoff.csv`. Its views are written one corner
  a session with its clock propagated and its routed parasitics.
- The top placed, clock-tree built, routed, filled and merged to GDS at full
  size, with the stronger power grid and the PLL abstract's M7 clearance,
  then a routed ECO (ECO 3, `make top-eco`) that delays scan_clk into the
  ring domain for shift mode, repairs shift-mode hold, takes the reset
  synchronizers off the scan chains, reorders chain 15 at `LOCK`'s status
  synchronizer, brings five far leaf clock buffers to their registers,
  splits the PLL grid's tall via stacks, and routes the PLL halo's nets
  again: 0 router violations. A second routed ECO (ECO 4, `make
  top-eco-fix`) on ECO 3's extraction, with the flow's dont-use list, mends
  ECO 3's weak slew-repair buffers and its last hold misses: 0 router
  violations. *Top sign-off run 3* on ECO 4 ends in `SIGNOFF OPEN`: 25
  checks pass (slack and electrical in both modes at every corner,
  routing, LVS, DRC, crossings, clocks, grid, macros, placement, power,
  constraints, exceptions, levels and the function checks), and only the
  pending rows fail; its figures are the top's rows of `runs/signoff.csv`.
- A crossing list for the top's 859 func-mode crossings (14 entries).
- The hold exception on the PLL's `LOCK` is proved on the routed netlist:
  in func mode `LOCK` reaches only the data pins of its two synchronizers'
  first stages (`make exceptions`; `make exceptions-bad` drops
  `test_mode`'s case value and fails, *Proof of the LOCK hold exception*).
- Shift-mode timing exceptions for D pins, clock-gate enables and the
  slices' lanes, backed by a shift test with random functional inputs and a
  fanout check (`make scan-slice-random`, `scan-top-random`,
  `scan-fanout-slice`, `scan-fanout-top`), which pass on ECO 3.
- Own scripts, each seen to fail on a bad input, run on the routed top:
  flat timing (FAIL, below), the top's layout checks (PASS on ECO 3 and 4), the
  PLL pin IR drop (PASS, 0.33% / 0.35%), and the top's static IR drop with
  each slice's load spread along its straps (`make top-check-ir`: PASS on
  ECO 3, 1.255% VDD, 0.952% VSS).
- Scan on ECO 3's netlist: every chain shifts, with fixed and with random
  functional inputs, and four capture patterns match the synthesized
  netlist (`make scan-top`, `scan-top-random`, `scan-capture-top`).

## Open

- The top is not signed off: *Top sign-off run 3* is `SIGNOFF OPEN`, with
  the pending rows below failing. ECO 3's script (`flow/top/eco.tcl`) sets
  no dont-use list, so its repairs used `*xp*` cells that the flow bars:
  ECO 4 replaced its 12 HB1xp67, and its 98 HB4xp67 hold buffers remain in
  the database that sign-off reads (they pass every check).
- Pending (`signoff/pending`), each with its figure: equiv and rtl, where
  `[[inserted]]` can name only ports and the scan stitch rewires the 16
  slices' `scan_in` pins (tried again with signoff 1.6d: an instance pin
  there is refused, 'matches no port'); ir, whose lumped slice load reads
  5.46% VDD and 4.14% VSS while `make top-check-ir` stands in; gatesim
  `final/test=reset_both`, where the slices run from RTL without scan beside
  the top's scan netlist and the top's `fuse_reset` flop shifts chain data
  into their `rst`, so that the slices' simulation checkers (not gated by
  `scan_en`) fire. Gating them changes slice RTL files, which the slice's
  flow hashes.
- Flat timing (own script) on ECO 4 fails: setup across the slice edge
  -8.2 ps (`hist_data[12]` into slice 0, whose port delay refers to the flat
  mean clock arrival), hold -3.1 ps inside a slice (8 ps worse than the
  slice alone), and the slice port budgets fail on 1,027 lane and reset
  pins at SS (worst -128.2 ps) and 130 at FF (-17.7 ps). The top's own hold
  passes flat (+9.0 ps func, +9.7 ps shift at FF).
- The capture test ran on ECO 3's netlist and not again on ECO 4's, which
  adds hold buffers on scan hops; the shift runs pass on ECO 4.
- The scan stitch (`flow/top/scan_stitch.tcl`) still puts the reset
  synchronizers on chains and can end a chain on a synchronizer's first
  stage; ECO 3 mends both on the routed database, and a rebuild from the
  placement repeats them until the stitch is changed.
- The merged GDS holds the PLL as an empty cell of its LEF's name.
- The neighbours receive no clock from the block, so the port budgets
  assume a clock that they share with the fusion clock (review row S1).
  A clock output would add a port that the interface does not list.
- `bc_gt_data` samples the gate table every cycle between commits; it is
  written into the slices only with `bc_gt_we`, and the crossing check
  takes it as qualified by the commit handshake.
- Mutants that survive: in the top's draw, `occupancy` bit 1 of the refill
  sequencer stuck at 1 in the ready decision, which only makes `hist_ready`
  more cautious and changes no output in any run, not even with the first
  pixel held back. In the slice's own draw, four control mutants: the gate
  table's write strobe set in reset (the table is always rewritten by the
  next commit), the slice's valid pipeline kept through a reset (the fused
  lane is undefined after a reset by the specification), and the write
  buffer's entry enable without `push`, twice (it writes only a free slot).
  No test can tell these from the design as specified; both mutant checks
  pass their bars.
