# Jundiai-CVF

Jundiai-CVF is the temporal cost-volume fusion unit of a stereo depth video
SoC. It fuses each pixel's 64-plane cost volume with the previous frame's
fused volume, warped by ego motion, at one pixel per cycle from its own PLL
at 1.0625 GHz (941 ps) in ASAP7. The top level `cvf_top` holds the address
generator, the history refill sequencer, the register ring node and the PLL,
and eight hardened copies of `cvf_slice`, each owning 8 disparity planes in
eight `fakeram_256x64` SRAMs. Two forwarded clocks, `clk_out_west` and
`clk_out_east`, carry the fusion clock to the neighbours on the data ports.

![Routed top of rebuild 6 after its three swap rounds: eight slices, the band with the PLL in the middle](runs/top_routed.png)

The design is **not signed off**: only `SIGNOFF PASS` counts, and the
top's sign-off run is open on one pending row. The slice gives
`SIGNOFF PASS cvf_slice` (*Slice sign-off run 5*,
`build/signoff/cvf_slice.run5`: setup +7.9 ps, hold +4.6 ps, 53.3 mW), on
slice route 6 with its history lanes budgeted at 604 ps. The top, *Top
rebuild 6* on that slice (flow of commit c9a31d0 with the global route
fix of e1525e2; swap rounds by the flows of 34c6a40, 7ecbc13 and ad4ab6a),
routed with no violation and was repaired by three rounds of threshold
swaps alone. Its sign-off run gives `SIGNOFF OPEN cvf_top (not signed
off): 28 passed; open: ir` (`build/signoff/cvf_top.rebuild6_eco3`,
configuration of ad4ab6a): every check passes but `ir`, whose pending row
records that the tool feeds each slice's current in at the centre of its
straps (5.51% VDD, 4.18% VSS). The project's own IR check, which stands in
for that row, passes on this database (0.736% VDD, 1.041% VSS worst, the
slices 0.35 to 0.54%). Flat timing of both levels passes on it in both
modes, with every slice budget met in all eight
places (*Flat run on top rebuild 6's third round*: setup across the
edges +18.0 ps, hold across +6.6 ps, the tightest budget +0.9 ps). Unless
a row says otherwise, the figures below come from this top and the slice
inside it. The picture above is that database.

Every top layout named here was built before the top's RTL changed in
c62eb5d (three faults of the commit and reset control, mended at their
causes) and its func constraints in 90115aa (each data port group now
counts from the mean clock arrival at its own port registers). The top
figures therefore describe the earlier RTL and constraints. No top of the
present RTL has been laid out or signed off yet; a clean build of it is
recorded under Open.

On the slice that a clean build of 297ec9b made from synthesis, the
routed ECO of commit 2151d89 in its two rounds (run by hand there, the
second against a whole sign-off run of the first) gives `SIGNOFF PASS
cvf_slice` (*Release runs*: setup +0.56 ps, hold +4.5 ps). The clean
builds of 1997cb1 and of 90115aa made the same slice within `make
signoff`, with the same figures (`SIGNOFF PASS cvf_slice: 29 passed`,
*Release build at 90115aa*). That slice is not the one inside the top
above. Release 1.0, a whole clean build, has not been made (see Open).

**RTL freeze** is declared with the outline of 313.536 x 627.072 um
(the specification, Sizes and margins), which the specification's limits
now hold as a goal at each level. The slice's RTL last changed in
f775466 (its simulation checkers, which synthesis drops), and the top's
in c62eb5d (the commit and reset faults).

## Targets and results

Slice figures come from *Slice sign-off run 5*, on slice route 6 (flow of
commit 905332f, history lanes then budgeted at 600 ps; its timing views are
byte-identical when written on 604 ps). Top figures come from *Top rebuild
6*: built by the flow of c9a31d0 and e1525e2 on slice route 6's views,
repaired by three rounds of threshold swaps (flows of 34c6a40, 7ecbc13
and ad4ab6a), and from its sign-off run
`build/signoff/cvf_top.rebuild6_eco3` (configuration of ad4ab6a). Flat timing comes from the same database (*Flat run on top
rebuild 6's third round*, commit ad4ab6a). Timing is setup at the slow
corner with scan flops, clock gates, 5% OCV and 30 ps uncertainty, hold
at the fast corner; before routing it uses estimated wires. At the top it
rests on the slices' timing models, and everything rests on the
typical-only SRAM view.

| Target | Specification | Result | Run |
|---|---|---|---|
| Output bit-exact to the reference model | every pixel | 6,144 of 6,144 pixels (`vectors`), own scoreboard in 11 more runs | testbench, 12 runs pass in 49.2 s one after another (`tb/run_bench.sh` on the RTL of c62eb5d) |
| Fixed latency | at most 24 cycles | 17, checked on every pixel | testbench |
| Sustained throughput, ego-motion workload | at least 0.85 pixel/cycle | 1.00 | `workload` |
| Sustained throughput, refill cycle model | at least 0.85 | 0.90 at a flow residual of -24, 1.00 at 0 | `make rate` |
| Slice cells | about 24,000 | 27,738 after synthesis | Slice sign-off run 5 |
| Top cells | about 16,000 | 13,296 after synthesis, 18,688 placed (2,767 flops: 2,763 scan flops in chains of 904 and 1,859, and the 4 reset synchronizer flops); cell area 2,629.8 um2 routed | Top sign-off on rebuild 6's third round |
| SLVT share | at most 32% | top 14.4% of 18,688 cells, slice 19.3% of 33,046, on the signed-off databases | `make top-check-layout` on rebuild 6's third round |
| Slice utilization | 52% | 54.38% routed (cells, taps and macros over the core) | `make top-check-layout` on rebuild 6's third round |
| Outline | 2:1 rectangle, fixed at RTL freeze | 313.536 x 627.072 um; slice 301.536 x 64.8 um | goals in both sign-off configurations |
| Slice sign-off, routed | SIGNOFF PASS | PASS, 28 checks: setup +7.9 ps, hold +4.6 ps, DRC and LVS clean, 53.3 mW, cell area 4,510.1 um2 | Slice sign-off run 5 (run 4 on the 600 ps history budget alike) |
| Slice budgets in their own block | met | derived budgets (lanes 540 ps and 604 ps in, minima -45 ps, broadcasts and reset 560 ps): met in run 5; room inside the slice at SS: current lanes +35.1 ps, history lanes +8.7 ps; hold at FF +5.6 and +5.9 ps | Slice sign-off run 5, `make slice-lanes` |
| Top after the clock tree | met | setup +1.56 ps, hold +7.35 ps (estimated wires); lane budget margins of every slice +2.8 ps or more at SS and FF (placement estimate) | Top rebuild 6 |
| Top global route | no overflow | 0 overflow; setup +2.06 ps, hold -1.97 ps on global route's parasitics, lanes kept from its repair | Top rebuild 6 |
| Top detailed route | no violation | 0 in 34 passes (2 h 38 min, 8 threads, 217,009 um); final report setup +10.15 ps | Top rebuild 6 |
| Top sign-off, routed | SIGNOFF PASS | OPEN: 28 checks pass, only the `ir` row open (pending, `tool:`); setup +10.15 ps, hold +0.32 ps (func FF), +0.46 ps (shift FF), +10.4 ps at TT; port skew 39.7 ps of 47.05, clock slew 41.8 ps of 60; DRC, LVS and routing clean; 435.07 mW, cell area 2,629.8 um2. The second round alone failed on the shift hold of `rst_n` (-4.54 ps) | `build/signoff/cvf_top.rebuild6_eco3`; `build/signoff/cvf_top.rebuild6_eco2` |
| Static IR drop of the top | at most 2% | sign-off's `ir`: 5.51% VDD, 4.18% VSS at the slices' strap centres (pending row, `tool:`); own check with each slice's load along its straps and sign-off's per-cell power: 0.736% VDD, 1.041% VSS worst, the slices 0.35 to 0.54%; PLL pins 0.336%/0.356% | `build/signoff/cvf_top.rebuild6_eco3`; *Layout checks on top rebuild 6's third round* |
| Flat timing, extracted, both levels | met in both modes, every slice budget in all eight places | PASS: func SS setup across +18.0 ps, in the top +10.2 ps, inside slices +7.9 ps; func FF hold across +6.6 ps, in the top +0.3 ps, inside slices +6.0 ps; shift passes (hold +0.6 ps); every budget met, tightest +2.1 ps at SS (slice 7's history lanes) and +0.9 ps at FF (slice 7's current lanes) | Flat run on top rebuild 6's third round |
| Lead D of the forwarded clocks | in the interface table's range | west 429.3/324.1/265.3 ps, east 400.8/296.1/236.4 ps at SS/TT/FF, inside the table's ranges | Flat run on top rebuild 6's third round (TT in its own session) |
| Top scan runs | every chain shifts, capture passes | on rebuild 6's final netlist: 18 chains shift with fixed and random inputs (4,944 cycles), the input fanout check passes, and 4 capture patterns of 41,291 flops equal the synthesized netlists | *Scan simulation*, *Top rebuild 6, third round* |
| Scan chains of the slice | every flop on a chain | 2 chains of 2,408 shift with fixed and random inputs; fanout check and 8 capture patterns pass | `make scan-slice`, `scan-slice-random`, `scan-fanout-slice`, `scan-capture-slice` on slice route 6 |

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
| `make top-views`, `top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-eco`, `top-eco2`, `top-eco3` | the top's flow stages on the slice's views; run `top-place` first, the later stages start from the placed database; `top-eco` repairs what the extracted final database still misses on sign-off's parasitics (`TOP_ECO_SPEF_DIR`; with `TOP_ECO_SWAPS_ONLY=1` by threshold swaps alone); `top-eco2` and `top-eco3` mend by threshold swaps alone what a sign-off run (`TOP_ECO2_SIGNOFF_DIR`, `TOP_ECO3_SIGNOFF_DIR`) and a flat run (`TOP_ECO2_FLAT_DIR`, `TOP_ECO3_FLAT_DIR`) of the round before still report: hold in the other modes, on the capture side where the path has no slower cell left, and the slices' lane windows pin by pin; the third round's database is the one signed off |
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
  90115aa). Sign-off, flat timing, the tree stage's balance and the swap
  rounds read the same groups. It has run through the release build's
  tree stage and global route; no routed top has been timed with it yet
  (see Open).
- The documents give the reset lengths and `FUSE_HOLD`'s minimum in cycles
  that hold at every PLL setting, the bound within which `FUSE_RESET`
  clears, the wait for `LOCK` to fall and rise in the PLL procedure, the
  ring reset at other divider settings, and the refill schedule's row count
  as the design has it. The cycle model counts that way with `--row-edge
  earlier`, and `make rate` gives the same table with it.

## Open

- No top of the present RTL and constraints has been laid out to the
  end, so the top's rows of the targets table, its flat timing and the
  forwarded clocks' lead D describe rebuild 6 of the RTL before c62eb5d
  and the constraints before 90115aa. A clean build of the present state
  (`make signoff` in a fresh clone, from 01:17 UTC on 2026-12-28 at
  90115aa, with the later commits pulled in) signed the slice off again
  with the figures of the earlier clean build (`SIGNOFF PASS cvf_slice: 29
  passed`, setup +0.56 ps, hold +4.5 ps, 53.25 mW). Its top's tree stage,
  on the new port references, left slices 2 and 5 short of their current
  lanes' minimum budget at FF (-14.8 and -4.5 ps, with 42 to 45 ps to
  spare at SS): the tree clocks them late against the west ports' mean,
  and the balance cannot move a slice earlier than its one delay buffer.
  The tree stage now pads such lanes at the slice pin (8a0c82e; every
  slice then +5.8 ps or more at FF and +8.6 ps or more at SS, and global
  route has 0 overflow and hold +6.99 ps). The top was started again from
  placement with the pads, gave the trial's global route, and routed with
  no violation (1 h 29 min on 14 threads, 218,208 um). Its final stage
  reads setup +38.86 ps and hold -15.20 ps on the flow's extraction, at
  `cur_valid` into a top register of the west ports (*Release build at
  90115aa*, *Lane pads at the tree stage, tried on the release build's
  placement*). Its first swap round's partial sign-off run holds every
  hold item and fails setup at SS by 22.7 ps at `cur_valid` into
  `u_refill_seq/cur_ready`, a west input that now counts from the west
  group's mean. The later rounds, the whole sign-off run, flat timing, the
  clock-lead check and the views had not run when this was written; `make
  signoff` was resuming over the stamped stages.
- The third swap round plans capture-side swaps for func hold misses
  whose data path has no slower cell left, as it did for the other modes
  (58db5c3), for the three func hold endpoints at FF that failed the
  whole sign-off run of the release build of d0b3939 (-0.37 ps at
  `u_refill_seq/hist_take`). It has not run yet.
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
- The top gives `SIGNOFF OPEN`, not `SIGNOFF PASS`: the `ir` row of the
  pending list stands. Run again with signoff 1.6d on rebuild 6's third
  round, the check still feeds each slice's current in at the centre node
  of each of its M6 straps and reads 5.51% VDD at `u_slice_0` and 4.18%
  VSS at `u_slice_7` there. The own check that stands in, `make
  top-check-ir`, spreads each slice's load along its straps and passes on
  the same database (0.736% VDD, 1.041% VSS worst; *Layout checks on top
  rebuild 6's third round*).
- Margins are thin where the swap rounds closed them: sign-off's worst
  hold is +0.3 ps in func at FF (inside the top) and +0.5 ps in shift at
  FF (`scan_in[1]` into slice 0; the flow's SDC read that path 21 ps
  better than shift sign-off, and now gives the chain inputs 25 ps more
  hold, 628c857), and flat timing's tightest slice budget
  is +0.9 ps (slice 7's current lanes at FF). Slices 5 and 7 take their
  clocks over long legs with no channel for a repeater (114 and 79 um
  across slices 4 and 5), which leaves their lanes a window of a few ps
  between SS and FF.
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
- Not rebuilt from committed files: slice route 6 was built on the
  600 ps history budget, now 604 ps, and rebuild 6's third round ran on
  the second round's database as the earlier ECO scripts made it (`make
  top-eco3` with `-o` on that round's stamp); a rebuild runs every round
  with the present scripts. The slice that a clean build made from
  synthesis signs off after the two-round ECO (run by hand), but with
  0.56 ps of setup room on its history lanes (`hist_data[10]`), against
  7.9 ps on slice route 6; no top has been built on it yet.
- Release 1.0 has not been made. A `make signoff` from a clean checkout
  of 24fcc56 signed the slice off again and rebuilt the top up to its
  final stage with rebuild 3's netlist (*Clean build of 24fcc56*). A clean
  build of 297ec9b stopped in the slice's routed ECO with RSZ-0074, whose
  setup repair worked on scan enable paths that no sign-off mode times;
  the ECO now judges setup with `scan_en` held at 0 (57487a0), and the
  slice's ECO has a second round of threshold swaps against a partial
  sign-off run of the first (2151d89). The partial runs between the top's
  swap rounds may fail on slack without stopping the chain (1997cb1).
  A clean build of 1997cb1 from 06:09 UTC on 2026-12-27 gave `SIGNOFF
  PASS cvf_slice: 29 passed` (setup +0.56 ps, hold +4.5 ps) within the
  run. Its top was restarted from synthesis at 628c857, whose SDC change
  touches only the top, and routed with no violation; its first swap
  round's partial sign-off run misses only func hold at FF (-2.0 ps at
  `a1_col_base[3]`, which the second round mended on the development
  top), and its shift hold at `scan_in[1]` holds +5.6 ps. The chain's
  second round then ran the first again as a repair round, since the
  rounds' variables were not passed on (fixed in d0b3939), and `make
  signoff` was started again at d0b3939 (*Release build at 628c857*,
  *Release build at d0b3939*). In it, the second round brought both
  forwarded clocks' lead inside its ranges, and the top's whole sign-off
  run fails `slack` on three func hold endpoints at FF (-0.37 ps at
  `u_refill_seq/hist_take`, 0.79 ps in all) that the third round's
  capture-side plan, which then covered the other modes only, did not
  reach (it covers func too from 58db5c3). That build folder was lost with
  its machine before the run's DRC, own checks and views were seen. A
  clean build with three swap rounds at the top and the sign-off and flat
  runs between them takes longer than one working session on this
  machine, so it is resumed in its folder by `make signoff`, whose stages
  rerun only where their inputs' content changed.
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
