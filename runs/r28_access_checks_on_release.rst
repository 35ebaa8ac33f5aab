Memory access checks on the RTL of release 2.0
==============================================

The specification lets a memory be enabled only in a cycle that uses it or
that the memory test selects, and never while its logic is in reset
(sections "Lanes" and "History crossbar"). The SRAM models cannot see resets
or the memory test, so the rule is checked by assertions at every memory
wrapper ("Project checks", section "Access checks in the RTL"), and the
reset_core run also cuts a memory test by a core reset. Both come as
``eco/1_checks.patch``. Run r28 applied that patch alone to the RTL of
release 2.0 (a checkout of commit ``2ac8b6c`` without ``eco/2_fix.patch``)
and ran the bench of both builds with ``signoff run signoff/LEVEL.toml --only
bench``, on 3 jobs each beside the flow runs of r30 and r31.

Result
------

Both builds fail the reset_core run and pass every other run.

.. code-block:: text

   ulrx_eco:      FAIL  bench  14 of 15 items passed, 49 s
     fail run/test=reset_core: Assertion failed in ulrx_tb.dut.u_lane0.u_stage2:
       delay line enabled in reset, cycle ending at 7600.834 ns
   ulrx_dual_eco: FAIL  bench  (12 runs, 52 s in all)
     fail run/test=reset_core: Assertion failed in ulrx_tb.dut.u_lane0.u_stage1:
       delay line enabled in reset, cycle ending at 6277.840 ns

``$error`` stops a run at its first message. With the stop lifted in a
scratch run of the same bench, the one-lane build gave 62 messages and the
two-lane build 63, of three kinds:

* Every mid-traffic reset (11 with one lane, 5 with two) finds 3 to 5 delay
  lines of a lane with a window enabled in the first reset cycle. Their
  enables are registers on the gated stage clock, which keep their value
  into that cycle.
* The reset that cuts a configuration packet meets idle lanes. Their delay
  lines of stages 2, 3 and 5 are enabled in the second reset cycle, when the
  lane's ``run`` has reset to 1 while the stage's enable, frozen with its
  clock gate closed, is still 1. That cycle neither uses the memory nor
  lies outside reset.
* The memory test cut by the reset finds bank ``u_bank_c0_p0`` enabled in
  the first reset cycle (97,456.658 ns with one lane, 43,677.590 ns with
  two), because the memory test's select is a register too.

Fix
---

``eco/2_fix.patch`` holds each memory enable low while the logic that drives
it is in reset: ``rst_n`` joins the enable of the delay lines in
``fft_stage_sram`` and ``fft_stage_regfile`` and of the banks in
``history_bank``. A copy with the delay lines alone held low still failed the
reset_core run on the bank under test, which is why the banks are in the
patch. With both, the bench passed every run of both builds in a scratch
copy (15 of 15 and 16 of 16 items), and the sign-off runs r30 and r31 judge
the patched copy in full. Synthesis of the copy with the checks alone gives
the released netlists, since the assertions and the registers that only they
read are dropped.
