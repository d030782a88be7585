Surviving mutants proved by k-induction (runs p04 to p09)
=========================================================

Five claims about surviving mutants had no answer from the equivalence checker within its budget:
the top's 94 on the partition core and on the decimator with the window control alone (p02, p03),
the partition's 107 with WINDOW held in 64 to 2048, the partition's 104 on the partition core, and
the top's 90 with taps read only while tap_ready is high. The same claims, with the same wrappers,
were then given to open formal tools (``tests/equiv/formal/``, commit 3f52a02). Each ran on four
cores, on the RTL of the repaired top.

1 Method
--------

``miter.py`` reads the original and the mutated RTL with the same wrapper in Yosys, flattens each
and joins them with shared inputs. The reset is held for 20 cycles and is free after, and every
output of the wrapper is compared in every cycle after the reset. SymbiYosys then proves the
miter by k-induction with Yices at a depth of 40. Plain k-induction can't close these claims,
because the state that the mutation changes is tied to counters of 12 and 13 bits. Each claim
therefore has a lemma file, which names the registers that may differ between the two copies.
Every other register pair is asserted equal, and invariants over the differing ones are added.
These lemmas are assertions, proved along with the claim, so a wrong lemma fails the target.

The runs differ from the equivalence checker's in three points:

- Registers of the same name power up with the same free value in both copies. Every register of
  these units has a partner, so none powers up alone.
- Each clock gate of the library is read as an enable of the registers behind it. This is exact
  for its latched gate when the enable comes from the same clock, and scan_en is held at 0.
- The RTL is read by Yosys itself, where the checker compared the synthesis tool's reference
  netlist with the lowered mutant.

2 Results
---------

The table gives each run of ``make -f tests/equiv/formal/formal.mk``. The times are those of the
prover.

=====  =======================  ===========================================  ==============  ======
run    target                   result                                       induction step  time
=====  =======================  ===========================================  ==============  ======
p04    formal-top94-ctrl        proved (DONE PASS)                           30              20 s
p05    formal-top94             proved (DONE PASS)                           30              618 s
p06    formal-chain107          proved (DONE PASS)                           38              471 s
p07    formal-chain104          proved (DONE PASS)                           39              276 s
p08    formal-top90-ready-read  proved (DONE PASS)                           35              642 s
p09    formal-top94-any-window  difference at tap_data in step 39, expected  none            21 s
=====  =======================  ===========================================  ==============  ======

Lines from the logs:

::

   formal: [prove_induction] engine_0.induction: ##   0:10:14  Temporal induction successful.
   formal: [prove_induction] DONE (PASS, rc=0)
   formal: top94: proof, proof expected
   formal: [prove_induction] summary:   failed assertion formal_miter.output_tap_data at .../harness.v:101.7-101.63 step 39
   formal: [prove_induction] DONE (FAIL, rc=2)
   formal: top94_any_window: difference, difference expected

p09 is the check on a bad input: with WINDOW free, the original latches WINDOW 4075 at the
window start, while the mutant follows the input down to 0 and 1, and tap 0 differs when it is
read. A lemma of top94-ctrl made to hold outside a window as well failed in the base case
(``copy_held``, step 1), and the script then exited 1 (a trial outside the targets, not kept).

3 What did not close
--------------------

These trials ran while the scripts were written, and their logs are not kept.

- ABC's ``dprove`` on top94-ctrl without lemmas merged the register pairs from 208 to 117 latches,
  and its PDR reached frame 442 with no answer (UNDECIDED after 321 s).
- SymbiYosys with ``abc pdr`` on top94-ctrl without lemmas gave no answer in 300 s (frame 228).
- ``dprove`` on chain104 (7,963 latches) stopped after 32 frames and was ended after about
  8 minutes. On top94-any-window it was undecided after 984 s and missed the difference.
- Chain 107 with WINDOW free was not seen to differ: a bounded check was ended at step 42 of
  160 after about 4 minutes, and the difference needs a whole window of about 150 cycles. That
  setting has no target.

Both ABC engines stay in ``prove.sh``, off by default.

4 What the proofs say
---------------------

Chain 104 is proved equivalent on the partition core with every input free, so it can't be shown
at the partition's ports. Chain 107, top 90 and top 94 are proved equivalent under the limits of
their wrappers, which stand for what the top gives the unit: WINDOW from the top's register
clamped to 64 to 2048, taps read only while tap_ready is high, and WINDOW changed only as the
top's copy changes it, at markers that keep the spacing rule. These limits are taken from the
top's RTL and the Interface, and are not themselves proved of the top. Chain 94 is out of these
runs, because it differs at the unit, and its argument rests on how the top reads it.
