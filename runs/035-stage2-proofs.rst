035 Proofs of the tile's stage 2 compare mutants
================================================

The mutant check of release 1.5 leaves two tile survivors at both grades:
the compares of t*R and of the index in the enable of ``tile_base``'s stage
2 gate, each stuck at 0. In run 033 their k-induction proof on the whole
tile, with the clock gate cell modelled as its latch, ended undecided at
its 10-minute limit, and so did its fault.

Diagnosis
---------

Cut down to the tile base, the latch model still did not end in 10 minutes
on smtbmc with z3, and abc pdr, stopped after a minute, was still timing
out in its first frame. Both spent
their time proving two copies of a 48 by 4 bit multiplier equal on equal
inputs. With the latch model each register samples its own copy of the
clock and data, so no equal value reaches the solver as one term. With the
gates read as enables and a single clock, the invariant alone took 10 s,
but the miter did not end within 5 minutes wherever a copy's product had
to be matched with the other's. The fix gives each such step to the solver as a fact of
its own, over free values, where z3 substitutes the equal values first.

Proofs
------

``make proof-tile-stage2-compares proof-tile-stage2-compares-fault`` ran in
a fresh clone of 3561063 with an empty build folder (the specification,
section Stage 2 compare mutants, gives the argument). ``results.txt``:

.. code-block:: text

    product_design       proved, smtbmc z3, 10 s
    product_index        proved, smtbmc z3, 17 s
    product_index_rate   proved, smtbmc z3, 50 s
    facts_congruent      proved, smtbmc z3 -- --noincr, 0 s
    facts_stale_index    proved, smtbmc z3 -- --noincr, 17 s
    facts_compare        proved, smtbmc z3 -- --noincr, 0 s
    index                proved, smtbmc z3, 13 s
    index_rate           proved, smtbmc z3, 10 s

The fault target's four runs each ended ``DONE (FAIL, rc=2)``:

.. code-block:: text

    product_fault   step 1  Assert failed in tile_base_product: product
    facts_fault     step 0  Assert failed in index_term_facts_proof: stale_index_holds
    mutant_fault    step 4  Assert failed in tile_base_miter: outputs_equal
    stale_fault     step 4  Assert failed in tile_base_miter: outputs_equal

Both targets took about 2 minutes and exited with status 0.

=========================== ================================ =====================
figure                      run 033                          run 035
=========================== ================================ =====================
t*R compare stuck at 0      undecided at 600 s               proved (10 s, and 50 s
                                                             for its invariant)
index compare stuck at 0    undecided at 600 s               proved (13 s, and 17 s
                                                             for its invariant)
fault                       undecided at 600 s               four counterexamples
=========================== ================================ =====================

Not checked
-----------

- The proofs read the tile base's two clock gates as enables, and the step
  from the tile base's outputs to the tile's samples rests on the tile's
  structure, not on a solver run.
- The mutant check's figures are those of run 033 (18 of 20 control
  mutants at both grades). The sign-off still counts the two as survivors.
