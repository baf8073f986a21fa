Mutants
=======

``signoff run --only mutants`` on commit 3010673 (LANES 2, nine bench runs): 29 of 30
mutants drawn over all modules and 20 of 20 drawn in control logic were caught, against bars
of 26 and 14. Two control mutants were set aside by the command's rule for RAM idle pins and
redrawn. ``build/ci/function/mutants/mutants.csv`` lists each one after a CI run.

The first attempt stopped before drawing. With no mutant on, test=resets failed on the netlist
as Yosys reads it:

::

    ERROR 93466.258 ns: band A: DAC valid high while por_n is low

The bench wrote ``por_n`` only inside a class task, and Verilator left writes made in class
methods out of its ordering of the logic behind ``por_n`` (``arst_n = por_n && !request``),
so those nets moved only at the next ring_clk edge. A 20-line case reproduced it. A
module-level process now owns ``por_n``, and every check of outputs while ``por_n`` is low is
unchanged.

Two mutants survived the first full draw and got tests:

- the abort condition in the capture writer's done toggle, which differs only when a stop
  lands on the edge that writes word 1023: test=capture now sweeps a stop across that edge;
- the negative clip value of the lane sum, which no stimulus reached: a new run,
  test=saturation, drives full-scale steps with coefficients near +/-2.0 and fails below 20
  clipped sums in either direction.

One survivor is left, listed here because no test can catch it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``rtl/dpd_sync.sv:13``, ``u_capture.u_abort_sync.q`` inverted
     - The ring records this synchroniser's output as the abort reference at every capture start
       and compares later values with it, and BUSY is entered only by a start. An inverted
       output cancels in that comparison, so no port ever differs. The command's proof did
       not settle it within its time limit.

Coverage, run once on commit 86c3c69 and not yet part of CI: 99.1% of lines (699 of 705) and
98.4% of branches (299 of 304). Not reached: the reset sequencer's wait for a pending
coefficient access and its default state, the test_mode bypass of the reset synchroniser (no
run sets test_mode), and two ring branches for a coefficient access and an obs reset meeting
a running sequence.
