# Jundiai-CVF

Jundiai-CVF is the temporal cost-volume fusion unit of a stereo depth video
SoC. It fuses each pixel's 64-plane cost volume with the previous frame's
fused volume, warped by ego motion, at one pixel per cycle from its own PLL
at 1.0625 GHz (941 ps) in ASAP7. The top level `cvf_top` holds the address
generator, the history refill sequencer, the register ring node and the PLL,
and eight hardened copies of `cvf_slice`, each owning 8 disparity planes in
eight `fakeram_256x64` SRAMs. Two forwarded clocks, `clk_out_west` and
`clk_out_east`, carry the fusion clock to the neighbours on the data ports.

![Routed top of rebuild 2, before its ECO: eight slices, the band with the PLL in the middle](runs/top_routed.png)

The design is **not signed off**. The slice gives `SIGNOFF PASS cvf_slice`
(*Slice sign-off run 3*). The top, rebuilt from its RTL with the forwarded
clocks, its own scan chains and the flow fixes listed under Closed, routed
with no violation (*Top rebuild 2*), and its sign-off run on the routed
database before the ECO (`build/signoff/cvf_top.base2`) ends in
`SIGNOFF FAIL cvf_top` with DRC, LVS, routing, equivalence, the
testbench and gate-level runs, and `levels` passing, and crossings, slack,
clocks, electrical, sdc and record failing; the `ir` row is pending. The
causes of the failures are known, and the next rebuild's flow carries the
fixes of three of them (see Open). The picture above is that routed top.

**RTL freeze** is declared with the outline of 313.536 x 627.072 um
(the specification, Sizes and margins), which the specification's limits
now hold as a goal at each level. The RTL last changed in f775466
(forwarded clocks, the top's chain ports, and the slice's simulation
checkers, which synthesis drops).

## Targets and results

Slice figures come from *Slice sign-off run 3*, on the slice built by the
flow of commit 2fb19b5 (slice route 4, whose netlist and timing views equal
route 3's). Top figures come from *Top rebuild 2*, built by the flow of
2fb19b5, and its sign-off run before the ECO (`build/signoff/cvf_top.base2`,
configuration of 2fb19b5). Later commits change the top's flow for the next
rebuild, which has run only to global route so far. Timing is setup at the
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
| Top cells | about 16,000 | 15,539 placed (2,767 flops: 2,763 scan flops in chains of 904 and 1,859, and the 4 reset synchronizer flops); cell area 2,606.1 um2 routed | Top rebuild 2, placement and sign-off |
| SLVT share | at most 32% | top 17.0% placed; slice 17.3% at the first full pass | Top rebuild 2, placement; layout checks of the first pass |
| Slice utilization | 52% | 52% placed, 54% routed | Slice rebuild, route 3 |
| Outline | 2:1 rectangle, fixed at RTL freeze | 313.536 x 627.072 um; slice 301.536 x 64.8 um | goals in both sign-off configurations |
| Slice sign-off, routed | SIGNOFF PASS | PASS, 28 checks: setup +5.6 ps, hold +3.8 ps, DRC and LVS clean, 53.2 mW | Slice sign-off run 3 |
| Slice budgets in their own block | met | lanes 470/570 ps in, 450 ps out, chain outputs 600 ps, minima -40/-80 ps: met in the slice's sign-off | Slice sign-off run 3 |
| Top after the clock tree | met | setup +0.14 ps, hold -4.2 ps on one ring scan hop (estimated wires); slices 1.1 to 9.1 ps after the top's registers | Top rebuild 2 |
| Top global route | no overflow | 0 overflow; setup -2.9 ps, TNS -10.1 ps after repair on its parasitics | Top rebuild 2 |
| Top detailed route | no violation | 0 after 42 passes (1 h 59 min, 8 threads) | Top rebuild 2 |
| Top sign-off, routed | SIGNOFF PASS | FAIL before the ECO: 23 checks pass, setup +12.5 ps (func SS), DRC (404 of 2,016 windows), LVS and routing clean; fail crossings (1), slack (shift port hold -191.9 ps, func hold -8.2 ps), clocks (slew 104 ps at TT on 14 pins, limit 60), electrical (slew on `test_mode` and `scan_clk` branches, 495 ps), sdc (`scan_out` budget of 0), record; `ir` pending | `build/signoff/cvf_top.base2` |
| Flat timing, extracted, both levels | met in both modes, every slice budget in all eight places | FAIL on rebuild 2: setup across -13.2 ps, hold across -15.2 ps (func), -163 ps on `ring_out_*` (shift); lane budgets missed at SS by up to 60.2 ps (518 pins) and at FF by up to 28.2 ps (865 pins); hold inside slices +7.0 ps | Flat run on top rebuild 2 |
| Lead D of the forwarded clocks | in the interface table's range | west 414.8/306.9/245.7 ps, east 378.2/271.9/210.5 ps at SS/TT/FF on rebuild 2; the table holds no figure yet | Flat run on top rebuild 2 |
| Top scan runs | every chain shifts, capture passes | not run on rebuild 2 | - |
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
| `make top-views`, `top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco` | the top's flow stages on the slice's views; run `top-place` first, the later stages start from the placed database; `top-eco` repairs what the extracted final database still misses and is the database signed off |
| `make scan-slice`, `scan-top`, `scan-capture-slice`, `scan-capture-top`, `scan` | shift every chain of the routed slice or the assembled top (Verilator, a few minutes), and capture cycles against the synthesized netlists (Icarus; the top takes about 90 minutes) |
| `make scan-slice-random`, `scan-top-random`, `scan-fanout-slice`, `scan-fanout-top` | the shift test with every functional input random on each cycle, and the fanout of each input group, which back the shift-mode timing exceptions |
| `make exceptions`, `exceptions-bad` | the func-mode cone of the PLL's `LOCK` ends only on its synchronizers' first stages (the proof of its hold exception), and the same check without `test_mode`'s case value, which must fail |
| `make flat-timing`, `clock-lead` | both netlists in `sta` with each slice's SPEF: setup at SS and hold at FF in both modes, every slice port against its budget in all eight places, and the forwarded clocks' lead D at SS, TT and FF against the interface specification |
| `make top-check-layout`, `top-check-pll-ir`, `top-check-bumps`, `top-check-ir` | slice utilization, SLVT share, PLL halo and routing over it on the routed top; PLL pin IR drop from the top's sign-off run; the committed bump list against the grid's; the top's static IR drop with each slice's load spread along its supply straps |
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
- Hand-off: `make views` with its manifest, the PLL's abstract drawn into
  the hand-off copy of the GDS (`scripts/pll_gds.py`), and the integration
  guide.
- The hold exception on the PLL's `LOCK` is proved on a netlist (`make
  exceptions`, which `make exceptions-bad` shows failing).

## Open

- The top is not signed off. Its sign-off run on rebuild 2 before the ECO
  (`build/signoff/cvf_top.base2`) fails as follows, each with its cause:
  - crossings and sdc: chain 16 ends on a ring register but its
    `scan_out` counted against `clk_fuse`, and the tool takes no output
    budget of 0. The SDC now counts `scan_out[16]` against `ring_clk` and
    keeps 10 ps outside every `scan_out`; not yet built.
  - slack in shift: the ring tree reached its registers 402 ps before the
    fusion tree in shift mode, so the ring outputs changed up to 192 ps
    before their minimum and the chain inputs into slice 1 missed hold by
    69 ps. The tree stage now balances the two trees in shift with delay
    buffers on `scan_clk` ahead of the ring clock mux (22 `BUFx2`, 9.3 ps
    apart, on the trial); not yet routed.
  - slack in func: hold -8.2 ps (`cur_valid`) and output hold -6.7 ps on
    the `fused_*` control outputs, for the routed ECO, which was stopped
    when the run above showed misses that it cannot mend.
  - electrical: `test_mode` has no port buffer, because it is held by
    case analysis, and the `scan_clk` branch to the clock muxes runs
    280 um with one buffer; slew up to 495 ps against 320 ps. No fix yet.
  - clocks: the leaf `clkbuf_leaf_22_clk_fuse_root_regs` drives 30
    registers spread over 72 um around the PLL halo, 104 ps of slew at TT
    against 60 ps on 14 clock pins. No fix yet.
  - record: the figures differ from those recorded at the first full pass
    (17 exceptions then, 18 now), and are recorded again by the run that
    signs off.
- 160 cells of the ring node, its clock mux and its reset synchronizer sat
  in the channels between slices 0 to 3, which the plan keeps for
  repeaters and via stacks (*Top rebuild 2*, Where the ring node sits).
  The placement stage now returns every cell but the port buffers to the
  band after global placement; not yet built.
- Flat timing on rebuild 2 (*Flat run on top rebuild 2*) fails: the lane
  budgets are missed at SS by up to 60.2 ps (slices 0, 5, 6 and 7, where
  the top's path to the slice takes more than its 70 ps) and at FF by up
  to 28.2 ps (lanes changing before their -40 ps minimum), with setup
  across -13.2 ps and hold across -15.2 ps. The budgets, the top's lane
  paths and the balance window have to be derived again. The chain output
  budget of 600 ps holds with 450 ps or more.
- The lead D was measured on rebuild 2 (west 414.8 ps and east 378.2 ps
  at SS), and each port's registers spread over up to 80 ps, wider than
  the neighbours' 30 ps window. The interface table holds no figure, so
  `make clock-lead` fails. The top's scan runs have not run on the rebuilt
  top.
- The `ir` row of the pending list stands: tried again with signoff 1.6d,
  the check still feeds each slice's current in on the centre line of its
  M6 straps (5.49% VDD, 4.17% VSS at the slices).
- Release 1.0 has not been made.
- Mutants that no test can tell from the design, listed by the slice's run:
  the gate table's write strobe in reset (every commit rewrites all 64
  entries first) and the write buffer's entry enable without `push`, twice
  (it writes only a free slot).
- `bc_gt_data` samples the gate table every cycle between commits; it is
  written into the slices only with `bc_gt_we`, and the crossing check
  takes it as qualified by the commit handshake.
