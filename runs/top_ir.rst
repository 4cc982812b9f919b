Top static IR drop with split slice pins
========================================

The top's grid feeds eight slices, the PLL and the top's own cells from
flip-chip bumps on M9. Each slice takes its supply from 12 M6 straps per
rail, about 299 um long, which are its pins in the abstract. The sign-off
``ir`` check gives each of those straps a single current node at its
centre, so a slice's whole current enters the top's grid on the slice's
centre line (see *Top power grid*, How the check loads a slice). The
project's own check, ``scripts/check_top_ir.tcl``, solves the same grid
with the same solver, but with every slice supply strap cut into abutting
pieces of at most 12 um, so that the slice draws its current along its
straps. The metal is unchanged. Only the slice abstract given to the solver
differs.

Running the check
-----------------

You run ``make top-check-ir`` from the repository's root. It reads the
routed top, writes its DEF in a session of its own, and rebuilds the
database in a fresh session from the same LEFs, except that the slice
abstract is the run-time copy that ``scripts/split_supply_pins.py`` writes.
The rebuild must have the same instance count, and every instance must
keep its master, location, orientation and placement status. Every supply
pin must be on its rail and every cell with signal pins must have a
typical view. The check then sets the power, writes one feed-point file
per rail from the bump list and solves VDD and VSS with
``analyze_power_grid``. It prints a ``pass:`` or ``FAIL:`` line for each
limit and exits non-zero on any failure, on a missing or unreadable input,
on a solver error, on a bump that lies on no M9 strap of its rail and on a
rail without bumps.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Variable
     - Meaning
     - Default
   * - ``TOP_IR_ODB``
     - Database to check
     - ``build/top/results/asap7/cvf_top/base/6_final.odb``
   * - ``TOP_IR_BUMPS``
     - Bump list
     - ``signoff/cvf_top.bumps.toml``
   * - ``TOP_IR_SPLIT``
     - 1 cuts the slice pins, 0 keeps the abstract as built
     - 1
   * - ``TOP_IR_WORK``
     - Folder for the DEF, the split abstract and the voltage files
     - ``build/ircheck/top``
   * - ``TOP_IR_LIMIT``, ``TOP_IR_PLL_LIMIT``
     - Limits in percent of the supply
     - 2.0 and 1.5
   * - ``TOP_IR_SLICE_LEF``, ``TOP_IR_SLICE_REPORT``, ``TOP_IR_SDC``,
       ``TOP_IR_ACTIVITY``, ``TOP_IR_BUMP_SIZE``
     - Inputs and assumptions below
     - as listed below

The limits are the specification's, from its sections Power and Budgets.
The top's share is 2.0% of VDD on each rail, and the PLL's supply pins
have 1.5%. A run takes about five minutes with four threads, most of it in
the two solves.

Model
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Corner
     - Typical (TT, 0.70 V), the corner that the sign-off power and ``ir``
       checks use when the configuration names none
   * - Slices
     - ``power_mw`` of the slice's sign-off run, read from
       ``build/signoff/cvf_slice.full/report.json`` at run time
       (52.803 mW, workload activity, TT)
   * - PLL
     - 2.1 mW, the data sheet's 3 mA at 0.7 V
   * - Top cells
     - OpenSTA at TT, clocks from ``flow/top/cvf_top.sdc`` (func mode),
       inputs at 0.1 transitions a cycle, wires estimated from placement
   * - Resistance
     - The kit's ``setRC.tcl``, with M8 and M9 at 0.01 kohm/um
       (0.4 ohm a square at the minimum width) as sign-off takes them
   * - Feed points
     - Every bump of the list, a square of 2.0 um on M9 (the width of the
       M9 strap), at the supply voltage, with no bump or package resistance

The top cells' activity is an assumption. The sign-off power step takes
its activity from the workload on the gate netlist, which this check does
not run. On the development database OpenSTA gives the top cells 6.18 mW
at 0.1 transitions a cycle, against 5.72 mW in the sign-off power step's
instance report of the same database. Each slice carries 75 mA and the top
cells about 9 mA together. With a 0.1 um feed point, inputs at 0.5 and at
0.1 transitions a cycle gave the same lumped worst VDD (40.7 mV). The split
model's worst point is a top cell, and its change with the activity was
not measured.

Results on the development database
-----------------------------------

The routed top was still being built, so every run here reads the placed
top with the current grid (``build/pdn/proposed.odb``, 26,602 instances,
bump list equal to ``signoff/cvf_top.bumps.toml``). The runs were:

.. code-block:: text

   TOP_IR_ODB=build/pdn/proposed.odb TOP_IR_BUMPS=build/pdn/bumps_proposed.toml TOP_IR_SPLIT=0 \
     TOP_IR_WORK=build/ircheck/lumped openroad -no_splash -exit -threads 4 scripts/check_top_ir.tcl
   TOP_IR_ODB=build/pdn/proposed.odb TOP_IR_BUMPS=build/pdn/bumps_proposed.toml \
     TOP_IR_WORK=build/ircheck/split openroad -no_splash -exit -threads 4 scripts/check_top_ir.tcl
   make top-check-ir TOP_IR_ODB=build/pdn/proposed.odb TOP_IR_WORK=build/ircheck/make_split
   make top-check-ir TOP_IR_ODB=build/pdn/proposed.odb TOP_IR_WORK=build/ircheck/make_tight TOP_IR_LIMIT=1.5

The three split runs printed the same figures. Drop in mV at 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 26 13 13 16 16 16

   * - Run
     - Worst VDD
     - Worst VSS
     - Slices VDD / VSS
     - PLL VDD / VSS
     - Top cells VDD / VSS
   * - Sign-off ``ir``, lumped (*Top power grid*, Proposed, lumped)
     - 38.2 (5.45%)
     - 28.9 (4.14%)
     - 34.3 to 38.2 / 24.1 to 28.9
     - 1.8 / 2.0
     - 21.3 / 21.2
   * - This check, ``TOP_IR_SPLIT=0`` (``build/ircheck/lumped``)
     - 38.12 (5.445%)
     - 28.89 (4.127%)
     - 34.19 to 38.12 / 24.10 to 28.89
     - 1.84 / 2.08
     - 21.51 / 21.12
   * - This check, split (``build/ircheck/split``)
     - 6.77 (0.967%)
     - 12.43 (1.775%)
     - 2.80 to 3.75 / 2.46 to 3.60
     - 1.67 / 1.82
     - 6.77 / 12.43

The split run passes both rails and the PLL pins. Its worst point on both
rails is the clock mux ``u_fuse_clock_mux/_4_`` in the channel above slice
3, not a slice:

.. code-block:: text

   pass: VDD worst: 6.77 mV = 0.967% at u_fuse_clock_mux/_4_/VDD (136.2690, 413.3700) M1, over 26602 pins, limit 2.0%
   VDD slices: 2.80 to 3.75 mV over 8 slices
   pass: VDD at u_pll/VDD: 1.67 mV = 0.239% at (153.7680, 313.5120) M1, limit 1.5%
   pass: VSS worst: 12.43 mV = 1.775% at u_fuse_clock_mux/_4_/VSS (136.2690, 413.6400) M1, over 26602 pins, limit 2.0%
   VSS slices: 2.46 to 3.60 mV over 8 slices
   pass: VSS at u_pll/VSS: 1.82 mV = 0.261% at (159.7680, 313.5120) M1, limit 1.5%
   PASS: cvf_top static IR drop

VSS keeps 1.57 mV (0.22%) of margin. The sign-off check on the same split
abstract read 6.7 and 12.2 mV (*Top power grid*, Proposed, split), 0.1 and
0.2 mV under this check.

Results on the routed top
-------------------------

On ECO 4 (after *Top sign-off run 3*) the check read the same figures to
the 0.01 mV: 1.255% VDD, 0.952% VSS, PLL 0.321% and 0.335%, PASS. The
figures below are ECO 3's.

On ECO 3 (``eco/6_final.odb``, after *Top sign-off run 2*), ``make
top-check-ir`` printed::

   pass: VDD worst: 8.78 mV = 1.255% at wire1921/VDD (167.3460, 289.1700) M1, over 1125142 pins, limit 2.0%
   pass: VDD at u_pll/VDD: 2.24 mV = 0.321% at (153.7680, 313.5120) M1, limit 1.5%
   pass: VSS worst: 6.66 mV = 0.952% at max_cap1850/VSS (150.7680, 338.5800) M1, over 1125142 pins, limit 2.0%
   pass: VSS at u_pll/VSS: 2.34 mV = 0.335% at (159.7680, 313.5120) M1, limit 1.5%
   PASS: cvf_top static IR drop

The PLL pins read about 0.5 mV more than on route 3 (0.24% and 0.27%
there), since ECO 3 joins the PLL's M5 pins to its M7 straps through 24 short via
stacks a column in place of one tall stack. ``make top-check-pll-ir``, which
reads the sign-off run's own voltages at the PLL's pins, passed on the same
run: 2.29 mV (0.327%) on VDD and 2.44 mV (0.349%) on VSS.

Calibration against the lumped model
------------------------------------

With the abstract as built, the check must give the sign-off figures,
since it then models the slice exactly as the sign-off check does. It
reports the same worst pins (``u_slice_0`` on VDD and ``u_slice_7`` on
VSS, at the same coordinates) and reads 0.06 mV less on both rails (38.12
against 38.18 mV, and 28.89 against 28.95 mV, the unrounded sign-off
figures). The PLL and the top cells agree within 0.3 mV of the rounded
figures. The feed-point size was chosen by this comparison. On VDD, a
square of 0.1 or 1.0 um reads 40.7 mV, 2.0 and 3.0 um read 38.1 and
37.9 mV, and 4.0 um reads 37.8 mV. The 2.0 um square is the strap's width
and is used for every run. The calibration run itself exits with 1,
because the lumped model fails both rails.

Failing inputs
--------------

A bump list with one bump per rail (``build/ircheck/bumps_single.toml``,
the first point of each rail) fails every limit and exits with 1:

.. code-block:: text

   VDD: 1 bumps, each a square of 2.0 um on M9
   FAIL: VDD worst: 907.29 mV = 129.614% at input1087/VDD (82.7010, 626.6700) M1, over 26602 pins, limit 2.0%
   FAIL: VDD at u_pll/VDD: 699.92 mV = 99.989% at (153.7680, 313.5120) M1, limit 1.5%
   FAIL: VSS worst: 755.30 mV = 107.901% at input1087/VSS (82.7010, 626.9400) M1, over 26602 pins, limit 2.0%
   FAIL: VSS at u_pll/VSS: 572.79 mV = 81.827% at (159.7680, 313.5120) M1, limit 1.5%
   FAIL count: 4

The drop exceeds the supply because the solver is linear, and only the
verdict matters here. With the right bumps and the rail limit
tightened to 1.5% on make's command line (``make top-check-ir
TOP_IR_LIMIT=1.5``, ``build/ircheck/make_tight``), VSS fails and make
stops:

.. code-block:: text

   FAIL: VSS worst: 12.43 mV = 1.775% at u_fuse_clock_mux/_4_/VSS (136.2690, 413.6400) M1, over 26602 pins, limit 1.5%
   FAIL count: 1
   make: *** [scripts/checks.mk:53: top-check-ir] Error 1

A missing database stops the check before OpenROAD reads anything
(``FAIL: cannot read build/ircheck/none.odb``, exit 1). The pin splitter
exits with 1 on a LEF without supply pins and on a coordinate off the
0.001 um grid.

During development the instance comparison failed on every fixed cell,
because DEF writes LOCKED as FIXED and odb reads that back as FIRM. The
typical-view check failed on the tap cells, which have no Liberty. Both
rules were narrowed, so that fixed states now compare as one and only
cells with signal pins need a view.

What the model leaves out
-------------------------

* The routed top has not been checked. Every figure above is from the
  placed development database. You run ``make top-check-ir`` once
  ``6_final.odb`` exists.
* By the solver's public source (not the installed build), psm joins each
  pin's node to every piece by a 1 mOhm link, so the pieces of a slice
  form one node. The current that each piece draws is set by
  the top's grid, not by the slice's cells, and the pieces can pass current
  between distant parts of the top's grid through that node. A real slice
  draws its current where its cells are, through M6 straps of about
  0.4 ohm a square. The check does not report how the current divides
  among the pieces, since the current file of ``analyze_power_grid
  -em_outfile`` has no entry at the pin's node (tried on the split run).
* The slice's own drop below its straps is not in this check. It is the
  slice's 1.0% share and is judged by the slice's sign-off run.
* The top cells' power rests on the assumed activity above, and on wires
  estimated from placement rather than extracted.
* Bumps are ideal sources of 2.0 um. Bump, package and board resistance,
  dynamic drop and current density are not modelled.
* The slice power is one figure for all eight slices, from one workload.
