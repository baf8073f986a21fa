Closure pass
============

The first whole sign-off run (first_signoff.rst) failed on setup, recovery, slew and capacitance,
clock pin slew and the core_clk tree. We took each class to its cause, judged every fix at
placement or global route, and then made two whole runs from clean clones. This record gives the
causes and fixes by class, the figures of both runs against the first, and what is still open.

Runs
----

- ``clean-8a710b1``: a fresh clone of 8a710b1 with an empty build folder, ``make signoff`` with
  ECO=0. It routed clean, but the clock leaf passes had given each new net its buffer's name, so
  the final Verilog and SPEF could not be read: gatesim, equiv, rtl, structure, crossings, power,
  ir and parasitics stopped on it, and so did scan shift, four-state, clock skew and idle power.
  Its timing, electrical and clock figures rest on partial parasitics (497 clock nets had none),
  and its routing, placement, antenna, lvs and drc verdicts stand.
- ``clean-150e144``: a fresh clone of 150e144 with an empty build folder, built through detailed
  routing by ``make signoff``. The ECO of 150e144 then stopped the router with DRT-1231, and the
  later ECO scripts did not get through either (see The ECO). The clone was brought to 7ccb86d, which changes
  only flow/eco.tcl, and ``make signoff ECO=0`` took the routed database to GDS and ran the
  sign-off command and the own checks. The wrapper script was stopped by mistake while idle power
  was compiling, after the other own checks had ended. The sign-off command, idle power and the
  decks ran on to their end, and each verdict below is read from its own output. This is the
  closing run of this pass.

Figures
-------

Sign-off figures at ss_100C_1v60 unless a row names another corner. The first run's column is from
first_signoff.rst. clean-8a710b1's clock figures are low, since 497 clock nets had no parasitics
there.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (d2899ae)
     - clean-8a710b1
     - clean-150e144 (7ccb86d, ECO=0)
   * - setup, func
     - -3.689 ns, 2,441 endpoints
     - -0.445 ns, 162 endpoints, -20.12 ns in all
     - -0.733 ns, 49 endpoints, -6.415 ns in all
   * - hold at ff, both modes
     - +0.006 ns
     - +0.020 ns
     - +0.012 ns
   * - recovery, func and scan_shift
     - -2.953 and -2.388 ns
     - met
     - +6.044 and +4.010 ns
   * - pins over 1.5 ns of slew
     - 8,866
     - 10
     - 1 (a macro ``din0`` pin, 1.683 ns)
   * - pins over their capacitance limit
     - 754
     - 3
     - 0
   * - clock pins over 150 ps at tt
     - 41 (353 ps)
     - 0
     - 0
   * - port register skew, core_clk
     - 0.459 ns
     - 0.534 ns
     - 0.508 ns (limit 0.5)
   * - core_clk insertion and skew (own check)
     - 4.113 and 0.791 ns
     - not run (netlist)
     - 4.776 and 1.098 ns
   * - ring_clk skew (own check)
     - 0.291 ns
     - not run (netlist)
     - 0.528 ns (limit 0.5)
   * - DRC
     - 0
     - 1 (npc.2)
     - 0
   * - LVS
     - pass
     - pass
     - pass

On clean-150e144 the other sign-off checks passed: design, size, bench (16 of 16), structure,
coverage, equiv, rtl, crossings, grid, antenna, macros, placement, parasitics, corners, gatesim
(18 of 18), power, routing, constrained, sdc, exceptions, ir and mutants. lock reads N/A in the
clone, which sits outside the project's folder, and passes in the working checkout with the same
limits file. drc found no violations (the SRAMs as black boxes, density not checked), lvs
passed, and goals passed (die 4.963 mm2, 1.196:1). record failed only on the pending list's
record row, written before the run, and runs/signoff.csv holds its 21 figures. Power at tt on
the bench workload is 34.37 mW, an estimate since it counts the lock's 4 mW for each macro.

Own checks on clean-150e144: floorplan rules pass (46.73% utilization, 1.199:1, 8 soft
blockages), scan shift passes on all twelve chains, four-state passes, clock skew and insertion
fails on core_clk and ring_clk (table below), and idle power passes (9.602 mW idle against 107.58 mW at full load, 8.93%, estimates that
rest on the SRAM's typical view).

::

    clock      sinks earliest insertion    limit      skew    limit  verdict
    core_clk    6949    3.678     4.776    3.500     1.098    0.600  FAIL
    daca_clk      65    1.900     2.025    3.000     0.125    0.500  PASS
    dacb_clk      65    1.940     2.009    3.000     0.069    0.500  PASS
    obs_clk       55    2.030     2.366    3.000     0.336    0.500  PASS
    ring_clk     255    2.274     2.802    3.000     0.528    0.500  FAIL

Stage times of clean-150e144 at 8 threads: synthesis 94 s, floorplan to power grid 24 s, global
placement 544 s, reset trees and stitching 34 s, placement and repair 377 s, clock trees and
repair 914 s, global route 534 s and detailed route 3,427 s.

Class by class
--------------

Estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal wire was estimated as met1 and global route used the LEF's layer values, which are
about half of what OpenRCX extracts. Layer, via and wire RC are now fitted to the PDK's OpenRCX
rules by corner (``flow/rc.tcl``), with the 20-net table in rc_calibration.rst. On the first
layout global route now reads -3.968 ns against -3.689 ns extracted. On clean-8a710b1 the
synthesis-bank paths that global route read at -1.12 ns came in above -0.445 ns at sign-off,
so extraction reads them at least 0.6 ns faster than global route. Global route is therefore pessimistic by
about that much on this design, and the flow repairs to a margin after the tree instead of
trusting it (see Setup).

Logic in the macro channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A soft blockage now covers each channel between the capture macros and the south coefficient
macros, beside the two at each mouth between macros of a row. Cells in the two capture channels
after global placement went from 10 and 252 to 24 and 2 (68a4b54), and the 391.7 fF nets from
channel cells into the centre band are gone. The floorplan rules check counts the soft blockages
(``soft_blockages``) and failed on a placed database without them.

Slew and capacitance
~~~~~~~~~~~~~~~~~~~~

Each capture and coefficient macro's ``dout1`` pin drives a ``buf_4`` placed beside it (192 in
all), delay cells serve hold repair only, and repair takes a 20% margin at placement, 15% after
the tree and 10% at global route and in the ECO. The 8,866 slew and 754 capacitance pins at ss
of the first run fell to 10 and 3 on clean-8a710b1, and to 1 and 0 on clean-150e144. On clean-8a710b1 the 3 were
``dout0`` pins of the coefficient macros (30.28 fF against the view's 27.56 fF), whose only load
placement had put 100 um from the pin. They came in under the limit on clean-150e144 without a
change, so the cause stands: ``dout0`` has no buffer at the pin as ``dout1`` has, and the next
pass places one there. The one slew pin left is ``din0[9]`` of lane 1's first coefficient macro
(1.683 ns), which the ECO's repair with a 10% margin cleared on the earlier database.

Reset distribution
~~~~~~~~~~~~~~~~~~

Repair had built the reset fanout from ``clkdlybuf4s`` delay cells up to seven deep, from
synchronisers that sat in a macro channel. Each domain's tree is now built by script after global
placement (``flow/reset_tree.tcl``): the synchroniser and its test bypass move to the centroid of
the domain's reset pins, and a balanced buffer tree reaches them with no delay cells, held
through the later repairs. The plan's Reset distribution section derives the budget. Recovery
went from -2.953 ns (func) and -2.388 ns (scan_shift) to met in both modes on both clean runs,
and the tree on clean-8a710b1 reaches the worst core pin at 8.83 ns after the clock edge against
14.60 ns required (+5.77 ns, sign-off's report).

``make reset_report`` on clean-150e144's final views (flow/reset_report.tcl, the flow's own
extraction, one corner a session). tree_ns runs from the bypass gate's output to the latest reset
pin. In scan_shift the path starts at ``por_n`` and has no removal check.

::

    mode        corner  domain   pins  levels   tree_ns  recovery   removal
    func        ss      core     2111       4     1.124     8.072     0.734
    func        ss      ring      251       3     0.767    47.146     0.583
    func        ss      daca       63       3     0.725    41.830     0.338
    func        ss      dacb       63       3     0.721    41.853     0.325
    func        ss      obs        51       3     0.678    20.386     0.256
    func        ff      core     2111       4     0.437     9.746     0.268
    func        ff      ring      251       3     0.297    48.007     0.186
    func        ff      daca       63       3     0.275    42.651     0.116
    func        ff      dacb       63       3     0.273    42.655     0.111
    func        ff      obs        51       3     0.253    21.136     0.083
    scan_shift  ss      core     2111       4     2.536     6.000      none
    scan_shift  ss      ring      251       3     1.426     6.501      none
    scan_shift  ss      daca       63       3     1.334     6.029      none
    scan_shift  ss      dacb       63       3     1.384     6.036      none
    scan_shift  ss      obs        51       3     1.258     5.566      none
    scan_shift  ff      core     2111       4     0.853     8.653      none
    scan_shift  ff      ring      251       3     0.483     8.850      none
    scan_shift  ff      daca       63       3     0.446     8.685      none
    scan_shift  ff      dacb       63       3     0.487     8.674      none
    scan_shift  ff      obs        51       3     0.418     8.475      none

The report does not agree with sign-off on the core tree. Sign-off's worst recovery in func is
+6.044 ns, on ``SET_B`` of a coefficient macro's ``csb1`` flop, with 2.34 ns from the bypass
gate's output to that pin, where the report reads 1.124 ns of tree and +8.072 ns. The bypass
gate there is a ``nand2_1`` driving 38.8 fF to the top buffer (0.57 ns of slew), which the next
pass should size. Its
extraction session does not set the via resistances that the ECO's extraction sets, which may
account for part of it. This was not traced in this pass, so the table is the flow's estimate
and the sign-off figures are the ones of record.

core_clk tree
~~~~~~~~~~~~~

Three attempts, none of which met 3.5 ns of insertion and 0.6 ns of skew:

- Root gates beside the pin, each driving its own wire (first run): 4.113 ns and 0.791 ns.
- One shared trunk to the centre of the sinks with the gates at its end: the tree builder then
  padded the ungated branch by 2.1 ns, and insertion rose to 5.345 ns at placement.
- Gates beside the pin, with the missing stages added under shallow registers and wide leaves
  split (b9498ca): 4.776 ns and 1.098 ns on clean-150e144. Clock pin slew is met, but the added
  stages lengthen every branch.

The tree builder balances the ungated control branch against the gated branches by chaining
``clkbuf_16`` delay buffers on it, nine of them (2.1 ns) on clean-8a710b1 and five ahead of
the coefficient gate on clean-150e144. The gated branches
are deeper because the gate and its buffer add two stages and their sinks spread over the whole
centre band. What limits the tree is that balancing, which the builder does not let us bound. The
class stays in the pending list with its figure. The plan's Clock pins section gives the budget
by stage.

Clock pin slew
~~~~~~~~~~~~~~

Registers that the builder hung on upper H-tree nets now get the stages they lack, and leaves
wider than 100 um of half perimeter are split, each part with a copy of its leaf buffer at its
centre. Clock pins over 150 ps at tt went from 41 (353 ps) to none on clean-150e144. The split nets first took their buffers' names, which broke the final
netlist; they are now ``clknet_<buffer>``, and the tree stage stops on any net that shares a name
with an instance.

Setup
~~~~~

The first run missed by 3.689 ns on 2,441 endpoints, mostly because of the channel cells and the
estimate (above). On clean-8a710b1 the flow repaired to 0.05 ns after the tree, global route read
-1.12 ns (-269 ns in all) and sign-off -0.445 ns on 162 endpoints. The paths fell into three
kinds:

- ``in_a_valid`` to ``in_a_ready``, the worst after the tree already (-0.45 ns). The transfer term
  of ``in_a_valid`` entered the FIFO credit subtraction, which placement puts beside the source of
  ``fifo_free`` at x = 1917 um, and the result came back to the ready flop at x = 656 um. Since the
  count reaches 3 only in a cycle without a last sample, that term never changes the comparison,
  and cf5c67c drops it. A Yosys equivalence run of the two modules proved all 144 compared
  signals, and a variant with a wrong threshold failed it.
- Synthesis-bank output adders (``filter_band`` to ``stage_head`` and ``stage_tail``), with
  30 to 40 gates in series. They met after the tree with nothing to spare and lost about 1 ns to
  the global-route estimate. Setup is now repaired to 0.7 ns of margin after the tree, which took
  global route to -0.85 ns and -79 ns in all on the same placement (cts-margin-trial), and to
  -1.00 ns and -70.65 ns on clean-150e144.
- The coefficient read: ``dout0`` of port 0, whose clock is inverted, is launched on the falling
  edge and crosses to ``coef_rdata`` through a 4-to-1 select. From lane 0's west macro that is
  12 repeaters and 3.4 ns of wire in half a period. This path is the worst on clean-150e144
  (-0.733 ns at ``coef_rdata[14]``), and sizing in the ECO only took it to -0.432 ns.

The ECO's sizing would leave 38 endpoints at -4.2 ns in all on clean-150e144, but its route
stopped (see The ECO), so the closing run is unrepaired after routing. The coefficient read is
the layout's limit. The next pass either registers each side's read data before the select, or
times it as the two-cycle path it is, with a testbench assertion that ``dout0`` is stable from
the read to the capture.

Hold and removal
~~~~~~~~~~~~~~~~

Hold is repaired at ff after the tree and at global route with 0.05 ns of margin, and delay cells
serve only there. Recovery and removal are met in both modes on both clean runs: recovery
+6.044 ns (func) and +4.010 ns (scan_shift) at ss on clean-150e144. The flow's own extraction of
the routed database read -0.06 ns of hold at ff, in the session with both corners loaded,
while sign-off, one corner a session, read +0.012 ns.

The ECO
~~~~~~~

The first ECO rerouted every net, because incremental routing stopped with DRT-1010 on diagonal
steps. The cause was the flow's own extraction, which rewrites the wires of every net in the
session. Extraction now runs in a separate session that only writes SPEF, and the ECO destroys
only the wires of nets whose pins were added, removed, resized or moved. On the routed database
of clean-8a710b1 (a trial run of the ECO, 1,886 s at 6 threads) it tore up 873 nets, none of them
reset nets, and routed with 0 violations after the antenna round, without DRT-1231. Sign-off
then read 48 failing endpoints against 162 and -4.1 ns of TNS against -20.1 ns, but a worst
slack of -0.829 ns against -0.445 ns. The new worst path ran through 14 ``buf_1`` rebuffer cells
that the ECO's setup repair had strung on it, which cannot be removed again on a routed database
(GRT-0703). Setup repair in the ECO now only sizes, swaps pins and clones, and repair of slew and
capacitance there takes a 10% margin. Should the router still stop with DRT-1231 on a kept net,
that net's wires are torn up and the route runs again.

On clean-150e144 the ECO was run five times, on the same routed database:

- The ECO of 150e144 stopped with DRT-1231 on ``RESET_B`` of ``u_analysis`` line[97] (net
  ``reset_core_l1_33``), whose wires were kept. Its retry could not name the pin, since the Tcl
  error carries only the message id.
- 0b44b8d added a buffer beside each far macro output (86). Its setup repair ended at
  -0.432 ns on ``coef_rdata[14]``, and the run was stopped there by hand. 7ccb86d later ended at
  the same figure without that step, so the added stage was not the cause, as the commit message
  of bfd60b6 supposed.
- bfd60b6 moved the existing buffer to the pin instead and removed the net's diodes. Repair then
  stopped with EST-0104 (inconsistent parasitics state), as those nets carried extracted
  parasitics.
- 7ccb86d, the script of eco-trial-2 that had routed clean on clean-8a710b1's database, repaired
  to -0.432 ns on 38 endpoints, tore up 475 nets and stopped with DRT-1231 on the same pin.
- 7e8a5de, in a copy of the build folder, also tore up the nets of the 2,320 cells within 3 um of
  the 239 changed ones (3,188 nets in all, 68 of them reset nets), and stopped with DRT-1231 on
  the same pin. Whether that pin's net was among the torn ones was not recorded, since the list
  was written after routing (it is now written before). Tearing up wires around the changed
  cells did not restore the pin's access, so the cause is more likely the placement beside it,
  and the next attempt must move that neighbour or legalise with padding around the reset pins.

The retry, the plain route and the tear-up around changed cells make three well-founded
attempts at DRT-1231 that missed on this database, and the ECO stays out of
the closing run (ECO=0).

Record
~~~~~~

``make signoff`` runs the command with ``--record``. The closing run's sign-off wrote its row to runs/signoff.csv.

What is open
------------

Each of these stands in signoff/pending with its figure:

- Setup, -0.733 ns on 49 endpoints, led by the coefficient read from port 0 (see Setup).
- One slew pin, ``din0[9]`` of lane 1's first coefficient macro, at 1.683 ns.
- core_clk's tree, 4.776 ns of insertion and 1.098 ns of skew, after three tree builds, and
  ring_clk's skew of 0.528 ns.
- core_clk's port register skew, 0.508 ns on 3 of 284 registers.
- The ECO, which three scripts could not route on this database (DRT-1231), so every miss above
  is unrepaired after routing.

CI (``.ci/run``) passed from a clean clone of 7e8a5de in 1,479 s, with the sign-off decks
running beside it. Not done in this pass: a whole run at the final commit. The pictures
in runs/ are from clean-150e144. runs/routed.png is the flow's own picture of the final
database, and runs/placed.png was made by flow/picture.tcl on its placed database, outside
``make``.
