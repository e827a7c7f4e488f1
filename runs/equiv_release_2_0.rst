Release 2.0 RTL against the bank memory
=======================================

Each pending-queue bank of the base now holds one bank memory (``sac_bank_memory``, instance ``u_memory``), which
contains the two 256x64 SRAM wrappers that the bank instantiated directly in release 2.0. The function must stay as
it was. This run proves the RTL of release 2.0 (commit b6c4935) equal to the base's RTL with the new level, as it
stood in the working tree before its commit. Both RTLs name every register alike (1,344 register words in each).
Only the SRAM instances move, for example from ``g_bank[0].u_bank.u_sram_low.u_ram`` to
``g_bank[0].u_bank.u_memory.u_sram_low.u_ram``.

How it is proved
----------------

The equivalence checker reads RTL on the golden side only. Its candidate must be a netlist. So the current RTL is
cut into single-bit generic gates at the first bit-level stage of synthesis, with all 9,934 register bits kept under
their names and polarity. Both RTLs are then proved against that same gate file, with registers paired one to
one from the first cycle. The output bits, the next values of the paired registers and the input pins of the 8
SRAMs agree in both proofs, so the release RTL and the current RTL are equal register by register.

The checker compares the SRAMs at their pins. It pairs them by instance name, and pairs those that no name pairs by
their order in the file. A difference under that guessed pairing ends with no answer (exit 2) rather than as a
difference. Without renaming, the proof passes only because the SRAMs lie in the same order in both files, and in a
trial with one SRAM instance moved to the end of the candidate's file it ended with no answer. The release's
reference therefore gets the new instance paths (``u_bank.u_sram_`` becomes ``u_bank.u_memory.u_sram_``), and the
run stops before any proof unless each of the 8 SRAMs pairs with one of the current RTL by name.

======================  ===============================  ====================  ==============================  =====
Proof                   Golden                           Candidate             Result                          Time
======================  ===============================  ====================  ==============================  =====
current                 current RTL                      current RTL in gates  proved, exit 0                  5 s
release                 release 2.0 RTL, SRAMs renamed   current RTL in gates  proved, exit 0                  5 s
release, with the bug   release 2.0 RTL, SRAMs renamed   patched RTL in gates  difference at an SRAM pin,      8 s
                                                                               exit 1
======================  ===============================  ====================  ==============================  =====

You can rerun it from a clean checkout with ``make equiv-release EQUIV_RELEASE=b6c4935`` (15 s on 3 threads). The
release's RTL is taken out of git with ``git archive`` into ``build/equiv_release/b6c4935/release``. It printed::

   equiv-release: 1344 register words in the release, 1344 in the current RTL, 0 of the release's under names that the current RTL lacks
   equiv-release: current RTL in gates, 9934 register bits
   equiv-release: 8 SRAMs of release.v pair by name, 8 of them renamed
   equiv-release: current proof EQUIVALENT, exit 0, strict, 9924 of 10016 register bits and clock gates paired, 600 SRAM pins compared, 5 s
   equiv-release: release proof EQUIVALENT, exit 0, strict, 9924 of 10016 register bits and clock gates paired, 600 SRAM pins compared, 5 s
   equiv-release: PASS, the RTL of b6c4935 equals the current RTL, 15 s in all

The checker's own verdict lines are in ``tools/equiv/release_2_0_log.txt``.

The bad input
-------------

``make equiv-release-fault`` (19 s) applies ``tests/cases/equiv_release_halves_swapped.patch`` to a copy of the
current RTL. The patch swaps the two halves of the bank word between the SRAMs of ``sac_bank_memory``, for writes
and reads alike. The ports would not show it, because each half still comes back from the SRAM that stored it, but
the SRAM pins do. The patched RTL still equals its gates, and the release proof found the difference::

   equiv-release: current proof EQUIVALENT, exit 0, strict, 9924 of 10016 register bits and clock gates paired, 600 SRAM pins compared, 5 s
   equiv-release: release proof NOT-EQUIVALENT, exit 1, strict, n/a of 10016 register bits and clock gates paired, 600 SRAM pins compared, 8 s
   equiv-release: first difference at g_bank[0].u_bank.u_memory.u_sram_low.u_ram.wd_in[63]
   equiv-release: PASS, the deliberate bug of equiv_release_halves_swapped.patch was found, 19 s in all

Only exit 0 of the checker passes the proof, and only exit 1 passes the fault run. No answer, a time-out (the
checker's budget is 600 s) or a missing report fails both.

What was not checked
--------------------

- Glitches on clocks and resets. The pulse rule gives no answer with two clocks and is off, as in the proof of the
  netlist. Crossings are left to the crossing check.
- 92 register bits that nothing reads in either RTL have no partner: 57 of ``u_tracker.rsp``, 19 of
  ``u_occupancy.fill`` and 16 of ``u_apb_regs.u_config_sync.cfg``. They reach no output, register or SRAM pin.
- The SRAMs themselves, which are compared at their pins only. Their wrapper ``sac_sram_256x64`` is the release's
  file, moved to ``rtl/base/``.
- Other values of ``TRACKER_DEPTH`` than the RTL's default.
- The synthesized and routed netlists of the new RTL, its layout and the derivative. None of them was built in this
  run.
