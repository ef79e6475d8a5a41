Surviving mutants of sign-off run 17
====================================

The factor module ``fdeq_part_factors`` computes the static tap factors from
the bin base and 1/f_t. It copies ``cfg_bin_base`` and ``cfg_inv_ft`` on every
edge, and loads the bin frequencies, the factors and, at SPAN = 2, the pair
factors only on the edges that its own clock gate lets through. These gated
registers have no reset. The 2-bit count ``refresh`` opens the gate during
either reset and for REFRESH edges after any change of the two inputs, one
edge for each stage (REFRESH is 2 at SPAN = 1 and 3 at SPAN = 2).

Run 17 left four control mutants of this module alive. The sign-off
command's own proof starts from a state of zeros without a reset. From there
the design's gate stays shut while a mutant's can open, so it found the
outputs of 91, 101 and 107 apart within three frames, and it gave no answer
for 109.

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 42

   * - Mutant
     - Draw
     - Change
     - Effect on the gate
   * - 91
     - fdeq_part
     - ``!rst_n || !cfg_rst_n`` stuck at 1 (line 40)
     - the count reloads on every edge and the gate never shuts
   * - 101
     - fdeq_part
     - ``!rst_n`` inverted (line 40)
     - the count reloads while ``rst_n`` is high, and runs down during a
       DSP reset alone while the design's gate stays open
   * - 107
     - fdeq_part
     - ``refresh != 2'd0`` stuck at 0 (line 42)
     - the count never steps down, so the gate stays open after the first
       reset
   * - 109
     - fdeq_top
     - ``cfg_inv_ft != inv_ft`` inverted (line 30)
     - the count reloads while ``cfg_inv_ft`` holds, and steps down on each
       edge that brings a new value

Why no port sees 91, 101 and 107
--------------------------------

Each gated edge loads every stage from the stage before it. The count steps
down only on an edge without a reset and without a new input, and each such
edge settles one more stage. Once the count reaches 0, every stage therefore
holds exactly what another gated edge would load, and an extra open edge
changes nothing. Mutant 101 can also shut its gate early during a DSP reset
alone, but its count too steps down only on edges without a new input, so
its registers are settled whenever its gate is shut.

The gated registers power up with any value. Both resets hold both counts at
the top, so during the reset both copies load the same values on every
edge. After one edge for the input copies and one for each stage (three at
SPAN = 1, four at SPAN = 2), the two copies agree in every register except
the count, and from then on in every cycle, valid or not.

Why 109 differs at the module and not at the top
------------------------------------------------

Mutant 109 steps its count down in exactly the cycles that bring a new
``cfg_inv_ft``, in which the factor stage still has to reload. At SPAN = 1,
two new values on consecutive edges take the count from 2 to 0, and the gate
stays shut on the edge where the design loads the factors from the newer
value. The factor outputs then differ for one cycle.

At the top, the partitions' ``cfg_inv_ft`` is the register ``part_inv_ft``,
which follows the DSP copy of ``INV_FT``. That copy changes only when the
write channel applies a write or the fabric reset clears it. The channel is a
toggle handshake through two-flop synchronizers with one write in flight, so
two writes never apply on consecutive edges. Under that pacing the mutant's
count never falls below REFRESH - 1 and its gate never shuts.

Method
------

We first ran the flow's equivalence check in its sequential mode from a
reset. Both resets are held low for four ticks, and all inputs are then free,
``scan_en`` included. The module as written is the reference and a
synthesized netlist of each mutated copy the candidate. The check found no
relation between the registers for 91, 101 and 107, also with budgets of 300
and 400 s, and ended without an answer. It refuted 109 and the rounding
constant below, and it proved the module against its own netlist in 29 s.
The lines that it printed are kept with the scripts.

The proofs were then made with Yosys, yosys-smtbmc and Yices on a miter in
SystemVerilog, and with SymbiYosys and ABC for the top.

- The miter drives the design and the renamed mutant from the same inputs,
  with the project's model of the clock gate. The clock is a free input, so
  the gate keeps its latch, and every register except the miter's cycle
  counter powers up with any value.
- It assumes both resets low for the first four edges and leaves every input
  free after that. It asserts that ``factor``, ``pair_lo`` and ``pair_hi`` of
  the two copies are equal in every step from then on.
- Invariant assertions, proved with the rest, state that the two copies hold
  equal registers and that each copy's stages are settled as far as its own
  count says. The base case and the induction step both run to 12 steps.
- Each product is taken as one uninterpreted function of its operands,
  shared by both copies and all bins. The proof then holds for any function,
  multiplication included. Without this the solver has to show that two
  separate multipliers agree. A single pair of 8 x 16 products took 171 s
  with one clock and did not finish in 300 s with the clock as a free input,
  and the first miter had not finished after 600 s.
- SymbiYosys writes its SMT model itself and cannot declare such a function,
  so the script runs the same Yosys passes and yosys-smtbmc directly.

Mutant 109 takes three proofs. The miter with free inputs must be refuted,
with only the output assertions, so that the trace ends where an output
differs. The miter under the pacing assumption must be proved. The pacing
itself is proved on ``fdeq_top`` with SymbiYosys and ABC's PDR. The
partitions and the estimator are removed, so their outputs are free in every
step, and both clocks are free inputs, which covers any ratio and phase
between them. Both resets are low for the first four edges of each clock,
and ``hresetn`` comes from a flop on ``hclk``.

The first pacing run had ``hresetn`` free and failed at step 33. There a
pulse of ``hresetn`` between ``hclk`` edges reached the ``clk`` side through
its reset synchronizer but not the register port, which samples it on
``hclk``. The interface times ``hresetn`` as an ``hclk`` input, so the proof
now takes it from a flop.

The two proofs compose at the top. The factor module's ``rst_n`` comes
through the top's synchronizer and two registers, and its ``cfg_rst_n``
through the fabric synchronizer and one register. With ``rst_n`` and
``hresetn`` held low together for at least four ``clk`` cycles, it therefore
sees both resets low for at least four cycles, which is the miter's reset.
The testbench holds both low for at least 20 ``clk`` cycles at start-up.

Results
-------

``make mutant-proofs`` at SPAN = 1 took 6 min 59 s, with every tool on four
processors. Most of that time is the three 120 s budgets of the equivalence
check.

::

    mutant_91: equivalent, equivalence check undecided, miter PROVED: base case and induction to 12 steps
    mutant_101: equivalent, equivalence check undecided, miter PROVED: base case and induction to 12 steps
    mutant_107: equivalent, equivalence check undecided, miter PROVED: base case and induction to 12 steps
    mutant_109: equivalent at the top's outputs
      equivalence check of the free module: exit 1
      free miter REFUTED: factors_miter.sv:112.7-112.47 ($272), step 13 of a trace from the reset
      paced miter PROVED: base case and induction to 12 steps
      pacing at the top DONE (PASS, rc=0)
    rounding_constant: refuted by the equivalence check (exit 1) and the miter, REFUTED: factors_miter.sv:112.7-112.47 ($271), step 7 of a trace from the reset
    apply_on_level: pacing at the top refuted, DONE (FAIL, rc=2)

.. list-table::
   :header-rows: 1
   :widths: 10 18 30 14 28

   * - Mutant
     - Equivalence check
     - Miter
     - Time
     - Verdict
   * - 91
     - no answer (120 s)
     - proved
     - 7 s
     - equivalent
   * - 101
     - no answer (120 s)
     - proved
     - 9 s
     - equivalent
   * - 107
     - no answer (120 s)
     - proved
     - 9 s
     - equivalent
   * - 109
     - refuted
     - free inputs refuted at step 13, paced inputs proved, pacing at the
       top proved
     - 8 s, 7 s, 13 s
     - equivalent at the outputs of ``fdeq_top``

In the refutation of 109, ``cfg_inv_ft`` takes 0x20BA and then 0x00BA on
the first two edges after the reset, and ``factor[4]`` reads 0xFE3C in the
design against 0xFF2C in the mutant one edge later.

At SPAN = 2, which the partition does not use but the module allows, we ran
the same target once with the span overridden. Its miters proved 91, 101 and
107 in 117 to 141 s, where the equivalence check again gave no answer, and
the check refuted 109. The free miter of 109 needs three new values in a row
at this span. It had reached step 14 of its trace when it was stopped at
600 s, and the target failed there, so the target keeps the package's span.
The paced miter of 109 (proved in 105 s) and the rounding constant (refuted
at step 7) were then run at SPAN = 2 with the same script by hand.

Each proof was also seen to fail on a bad input.

- A rounding constant of 33 for 32 in the first-order factors is refuted by
  the equivalence check and by the miter, whose trace ends with a factor
  apart at step 7.
- A DSP end of the write channel that applies a write on every cycle of a
  high request, instead of once a toggle, fails the pacing proof at step 28
  in 10 s.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Run 17
     - Now
   * - 91
     - survived
     - proved equal at the factor module's outputs after a reset
   * - 101
     - survived
     - proved equal at the factor module's outputs after a reset
   * - 107
     - survived
     - proved equal at the factor module's outputs after a reset
   * - 109
     - survived
     - refuted at the factor module, proved equal at the top's outputs
       under the proved pacing of ``cfg_inv_ft``

Not covered
-----------

- No test can kill these four in their draws, so none was added. A bench of
  the partition alone could kill 109 with two new ``cfg_inv_ft`` values on
  consecutive edges, but the sign-off draw of ``fdeq_part`` did not take it.
- The proofs are of the RTL. The multipliers are the same in both copies and
  were not checked here.
- A reset shorter than four cycles at the factor module is not covered.
- The sign-off command was not run again, so its report still lists the four
  as survivors.
