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
routed to a merged GDS at full size, and its first whole sign-off run
(*Top sign-off run 1*, on route 3 before the routed ECO) ends in
`SIGNOFF FAIL`: 18 checks pass, including setup in both modes at every
corner, and 12 fail (hold in shift mode and on scan hops, slew on the test
and reset nets, three routing violations at the PLL halo, two DRC rules,
clock slew at the ring tree's leaves, crossings, gate-level simulation, the
scan stitch's rewiring of the slices' `scan_in` in equiv and rtl, IR drop
on the check's lumped slice model, and the empty record). The routed ECO
that answers the first three and one of the DRC rules was running at this
commit; it has not been signed off.

**RTL freeze** is declared with the outline of 313.536 x 627.072 um
(the specification, Sizes and margins). The RTL last changed in f2ad5eb;
later RTL changes need a reason from a report, a review finding or a
failing test.

## Targets and results

Slice figures come from the slice's sign-off run at f262354 (the slice's
sources and flow are unchanged since). Top figures come from the runs named,
made with the top's flow at cb4d39c up to the final stage; the sign-off run
used the configuration of f50998b. Timing is setup at the slow corner with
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
| Top cells | about 16,000 | 15,573 placed (2,767 scan flops, 16 lockup latches), 18,525 routed with the tree's and repair's buffers | Top placement run 16, Top sign-off run 1 |
| Slice utilization | 52% | 51.7% placed, 54.0% routed with taps | Slice placement run 5, Layout checks of the top |
| SLVT share | at most 32% | slice 17.3%, top 17.1% | Layout checks, Top placement run 16 |
| Outline | 2:1 rectangle, fixed at RTL freeze | 313.536 x 627.072 um | Sizes and margins |
| Slice sign-off, routed | SIGNOFF PASS | PASS: setup +4.6 ps, hold +4.9 ps at FF, IR drop within 1.0%, DRC and LVS clean, 52.8 mW | Slice sign-off |
| Top setup and hold after the clock tree | met | +1.4 ps, +9.9 ps (estimated wires) | Top tree 9 |
| Top global route | no overflow | 0 overflow; -2.7 ps after repair on its parasitics | Top global route 5 |
| Top detailed route | no violation | 3 left at the PLL halo (2 shorts to strap ends, 1 M6 wire in the halo) | Top route 3 |
| Top setup, extracted | met in both modes | func +14.3 ps SS, +148.5 TT, +199.7 FF; shift +4.74 ns | Top sign-off run 1 |
| Top hold, extracted | met in both modes | func -9.4 ps (scan hops), shift -135.6 ps (ring_out ports) | Top sign-off run 1 |
| No cell in the PLL halo, no signal below M7 over it | none | no cell; one M6 wire of `net1892` in the halo | `make top-check-layout`, route 3 |
| Scan chains, top and slices | every flop on a chain | 16 chains of 2,582 flops (2,565), shift and capture pass on the placed top; shift with random functional inputs passes on the top's tree netlist | Scan simulation |
| Top static IR drop | 2.0% per rail, 1.5% at the PLL pins | own check with the slices' load along their straps: 1.27% VDD, 0.96% VSS, PLL 0.24% / 0.27%; the sign-off check's lumped model: 5.46% / 4.14% | Top static IR drop with split slice pins, Top sign-off run 1 |
| Top power | - | 431.4 mW on the bench's workload (424.5 mW slices and PLL) | Top sign-off run 1 |
| Flat timing across both levels | met | not run on the routed top; estimates on tree 9 miss (setup -50.2 ps, hold -71.3 ps) | Flat timing |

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
  size, with the stronger power grid (paired 2 um M8, 2 um M9, a second M7
  set) and the PLL abstract's M7 clearance; its first whole sign-off run
  passes 18 checks, among them setup in both modes at every corner, grid,
  macros, placement, power, constraints, exceptions and levels.
- A crossing list for the top's 859 func-mode crossings (14 entries).
- Shift-mode timing exceptions for D pins, clock-gate enables and the
  slices' lanes, backed by a shift test with random functional inputs and a
  fanout check (`make scan-slice-random`, `scan-top-random`,
  `scan-fanout-slice`, `scan-fanout-top`).
- The hold exception on the PLL's `LOCK` is proved on the routed netlist:
  in func mode `LOCK` reaches only the data pins of its two synchronizers'
  first stages (`make exceptions`; `make exceptions-bad` drops
  `test_mode`'s case value and fails, *Proof of the LOCK hold exception*).
  The shift-mode exceptions rest on the random-input shift test and the
  fanout check below.
- Own scripts, each seen to fail on a bad input: flat timing, the top's
  layout checks, the PLL pin IR drop, and the top's static IR drop with each
  slice's load spread along its straps (`make top-check-ir`: passes on the
  routed top, 1.27% VDD, 0.96% VSS).

## Open

- The top is not signed off. The routed ECO (`make top-eco`: the ring
  domain's scan clock delayed to the fusion domain's, shift-mode hold
  repair, buffers on the test and reset nets, the three nets at the PLL
  halo routed again) stopped once on DRT-1231 and was routing again at this
  commit; it has no sign-off run yet.
- Two DRC rules in the first run: M6.W.2 (two M6 shapes over the PLL's
  supply columns from the PLL grid's via stacks) is open in the power grid
  script; M7.AUX.3 is one of the halo nets that the ECO reroutes. The deck
  sampled 404 of 2,016 windows.
- Clock slew at typical: 43 ring-domain clock pins at up to 96 ps against
  60 ps, at the ring tree's leaves near the north edge.
- Crossings: the scan stitch ends chain 15's ring segment on the first
  stage of LOCK's status synchronizer (`u_ring_node.u_fuse_sync.sync_meta[3]`),
  which then also drives a lockup latch; the chain has to be reordered.
- Gate-level simulation `final/test=reset_both`: the check simulates the
  slices from RTL, without scan, beside the top's scan-stitched netlist;
  in the test's shift phase the top's `fuse_reset` flop shifts chain data
  into the slices' `rst`, and the slices' simulation checkers (not gated by
  `scan_en`) fire. Gating those checkers changes slice RTL files, which the
  slice's flow hashes.
- Pending with reasons starting 'tool:' (`signoff/pending`): the ir check's
  lumped slice load, for which `make top-check-ir` stands in; the slices'
  `scan_in` pins rewired by the scan stitch, which `[[inserted]]` cannot
  name (equiv and rtl).
- `runs/signoff.csv` holds no top figures: the first run on the signed-off
  database is to be made with `--record`.
- The scan tests (trace, shift, random-input shift, capture) have not run
  on the routed top's netlist; they pass on its clock-tree netlist.
- Flat timing has not run on the routed top; on the tree's estimate it
  missed setup by 50.2 ps and hold by 71.3 ps, and the slice budgets fail
  on 1,015 pins (scan_out worst). Hold inside a slice read 21 ps worse flat
  than alone.
- The reset synchronizers' flops are scan flops on the chains, where the
  specification keeps them off; in test mode they are bypassed.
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

