r38: the change's equivalence in two proofs
============================================

After run r37 the project's equivalence step of release 1.1 stood open, because the checker gave no answer on the routed netlist of the change against the changed RTL. These runs were made on the layout of commit e79cc65, which ``make`` rebuilt in the working copy and which is the same as r37's (the change's report and chain position are equal to the line).

Diagnosis
---------

A fourth attempt of the same step, with the clock tree taken out and a 900 s budget on two threads, again gave no answer:

::

   diagnosis: not decided (no-proof): _29286_[27]:data (190 gates over 28 inputs and registers), ... and 755 more
   diagnosis: no trace: runs made paired registers differ, but no port showed it; 5924 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 754 s

The open points are the words of the lane FIFOs' entries, registers without a reset behind their own clock gates. The same job on release 1.0's routed netlist, without the change, gave no answer at 690 s of 900, with the same diagnosis. The change is therefore not the cause. The relation search between the RTL's word registers and a routed netlist fails, where it succeeds on the placed netlist.

A claim register by register (``registers: paired``) was tried next, since every register keeps its name through synthesis and layout. The checker refused it: a paired claim that allows the complement held by the registers that reset to 1 needs plain controls, and the clears of the fragment queues come from the soft reset registers of the ring (``u_core/g_lane[0].u_frag_queue/buffer_count[0]`` first), which are not plain.

Fix
---

Commit f9ab86a makes the step two proofs with the same claim, one way from a reset on ``rst_n`` with ``scan_en`` held at 0. The first proves the synthesis of the changed RTL against the RTL, as release 1.0's step does for its placed netlist. The second proves the routed netlist, clock tree included, against that synthesis, both netlists of library cells with equal register names. The routed netlist then acts as the changed RTL does. The code that took the clock tree out of the routed netlist is removed.

.. list-table:: the change's equivalence step (``make eco-equivalence``, 2 threads)
   :header-rows: 1

   * - Proof
     - Result
     - Wall time
     - Compare points
   * - synthesis of the changed RTL against the RTL
     - equivalent, certificate accepted
     - 13 s
     - 2,718
   * - routed netlist against that synthesis
     - equivalent, certificate accepted
     - 6 s
     - 35,793
   * - routed netlist straight to the RTL (r37 and this run)
     - no answer in four attempts
     - 690 to 2,308 s
     -

The whole target took 46 s. The second proof lets off the 19 antenna diodes, cells that only load a net.

Bad input
---------

The second proof was run once on a copy of the routed netlist in which the select gate's enable is tied low (design review case G4, stuck low). It failed as it must:

::

   Found difference for PO: out_data[10] (index 0)
   diagnosis: points that differ, with registers paired by name or behaviour (1): u_core/u_out_link/u_select_gate/u_icg:input
   Verdict: NOT-EQUIVALENT (exit 1)

Not judged
----------

With ``scan_en`` held at 0, the observation register ``select_enable_observed`` drives no port, so the passing proofs say nothing about it, and the failing run above lists it as a register without a partner. The scan capture test checks it on the routed netlist.
