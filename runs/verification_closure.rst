Verification closure: the bank's checks at gate level, survivors and uncovered branches
=======================================================================================

Gate-level runs of the top
--------------------------

Sign-off's gatesim check runs the testbench on the top's synthesized and routed
netlists, with the four banks simulated by their RTL, from three random starts and
from all ones. The bank's reset comes from the top's registered tree and is
registered once more in the bank, so for the first edges the bank's registers hold
their random start values while its reset is still high. The bank's checks compare
such registers (``stall_copies`` compares the four copies of the stall with the
stall), so every run failed at its first edge, as listed in ``signoff/pending``.

We gave each module of the bank with checks (``rac_bank``, ``rac_bank_clear_queue``,
``rac_bank_fill_buffer``, ``rac_bank_skid``) a flag ``reset_seen``. It starts at 0
and is set at the first edge at which the module's reset is low. Every check of
these modules now holds only from the edge after that. The flag goes into the
checks' sampled expressions and not into ``disable iff``, because ``disable iff``
reads current values: at the edge that sets the flag it would already see it set
and judge registers that the same edge is only now resetting. A first form put it
in ``disable iff``, and in a small case run by the simulator it still failed from
4 of 20 random starts.

The flag is read only by assertions, so synthesis removes it. The bank was
synthesized before and after the change (``make synth-bank THREADS=4``), and the
two netlists are the same file, byte for byte (``cmp``, MD5
``1c220c3edf4e8dd5312c793075ed60f8``, 19,121 cells and 4,873 registers in both).
No equivalence run was needed. The register record of the second run lists the
five flags (``reset_seen``, and those of ``u_clears``, ``u_fills``, ``u_reports``
and ``u_skid``) as removed because nothing reads them, and it is otherwise the
same as the first. Synthesis now warns once for each flag that cells hold no start
value, and those five warnings are the only new ones.

The gatesim check was run on the top's synthesized netlist (``make synth-top
THREADS=4``, against the bank's views of the current bank layout) and on the
routed top of the current layout, copied into this build folder, once on the RTL
before the change and once after::

  signoff run signoff/rac_top.toml --only gatesim -j 4 --out build/signoff/gatesim

Before the change all 96 runs (12 runs, two netlists, four starts) failed at the
first edge (1 ns), 60 on ``stall_copies`` and 36 on ``one_diagnostic``::

  OPEN  gatesim      0 of 24 items passed, 434 s
          fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: rac_bank.sv:972:
          Assertion failed in rac_tb.dut.u_u_bank0.stall_copies: 'assert' failed. ...

With the flags every run passes. The check still fails, but only on the row of
``signoff/pending`` that listed the fault, which must now be removed::

  FAIL  gatesim      24 of 25 items passed, 861 s
          fail pending/*: nothing fails under the pending row rac_top:gatesim: remove the row

==================================  ==================  ==================
gate-level runs                     before              after
==================================  ==================  ==================
synthesized netlist, 12 runs        0 pass              12 pass
routed netlist, 12 runs             0 pass              12 pass
first failure                       first edge, 1 ns    none
==================================  ==================  ==================

A first run with the flags failed ``core_reset`` on both netlists and from every
start, on a new check of this change, ``report_room``, in the first form described
under the next heading::

  OPEN  gatesim      22 of 24 items passed, 812 s
          fail synth/test=core_reset: fails from seed1, seed2, seed3, ones: ... report_room ...

Survivors and uncovered branches
--------------------------------

The mutation check left three survivors and the coverage check two uncovered
branches. We worked each through the RTL. None of them can be reached, or shown at
the ports, by inputs that follow the specification, so no better test can catch
them, and none of them is excluded:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - logic
     - why no run reaches it or shows it
   * - mutant 10: a second report's write left out of the almost-full of
       ``u_bank2.u_reports`` (``rac_bank_skid.sv:97``)
     - The hub takes every report in the cycle it arrives, so ``rpt_ready``
       stays high and the report buffer holds one report at most. It holds two
       only after a core reset has reached the hub and before it reaches the
       bank, three edges later, and the bank's reset then clears whatever the
       missing stall let through.
   * - mutant 19: bit 2 of place 3 of ``u_bank2.u_clears`` inverted while the
       entry waits (``rac_bank_clear_queue.sv:71``), and the uncovered else arm
       of the last place (``rac_bank_clear_queue.sv:76``)
     - Lookups issue only while no clear waits, so once a clear is queued only
       the lookups already in C, D and E, and the one issuing in that cycle, can
       add clears, one a cycle. Clears issue ahead of every other operation, and
       only a tag write or a repeated tag read in C, each in the place of one of
       those lookups, holds a clear back. At most three clears wait, in places 0
       to 2.
   * - mutant 107: the epoch of ``u_bank1`` loaded at every edge, not only at
       ``iv_start`` (``rac_bank.sv:208``)
     - The hub advances its epoch and raises ``iv_start`` at the same edge, and
       both reach every bank in the same cycle, so the bank's epoch is the same
       either way. The two differ only after a core reset has cleared the hub's
       epoch and before the reset reaches the bank. In those cycles the mutated
       bank may drop a fill that the design installs, and the bank's reset and
       init sweep then clear the tag either way. The data word is never read by
       a lookup, and the specification leaves open what an operation in flight
       at a core reset did. No fill timing outside a reset tells the mutant
       apart from the design.
   * - the else arm of the install's write state in ``rac_hub_tlb.sv:337``:
       a current install that does not write
     - The install read takes the port in the cycle before the choice, so the
       sweep takes the choice cycle whenever it wants the port, and then the
       write goes first. The sweep can still win the write cycle only if a new
       sweep starts in the choice cycle, which happens one edge after the epoch
       advances, so the install is no longer current and leaves by the other
       condition.

For each of the four we added a check that fires if a run ever reaches the state,
and ran the testbench on a copy of the RTL with a fault that forces the state
(``tests/cases``). The checks are assertions of the bank and the translation cache,
so they run in every testbench run:

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - logic
     - check
     - bad input and run
     - result on the bad input
   * - mutant 10, the report buffer's almost-full
     - ``report_room``
     - ``bank_reports_held``, workload
     - fires 3,077 times from 2,355.5 ns, and the scoreboard fails on
       throughput
   * - mutant 19, and the clear queue's last place
     - ``three_clears``
     - ``bank_clears_past_three``, ecc
     - fires 20 times from 280,469.5 ns, and the scoreboard passes
   * - mutant 107, the bank's epoch
     - ``epoch_in_step``
     - ``bank_epoch_stuck``, inval
     - fires in all four banks from 3,205.5 ns
   * - the translation install's write arm
     - ``a_install_write``
     - ``tlb_install_behind_lookups``, random seed 1
     - fires 708 times

The bad inputs were run by the simulator on a patched copy of the RTL, with the
cell models of ``build/sim/cells.v``. On the unpatched RTL the states that the
checks bound are reached: the clear queue holds three clears twice in the ecc run,
and in ``core_reset`` every bank's epoch differs from the hub's in the two cycles
before its reset, and one report buffer holds two reports there. The first form of
``report_room`` held that the report buffer never holds two reports. The top's
gate-level runs showed that it does in ``core_reset``, in the cycles after a core
reset has reached the hub and before it reaches the bank, so the check now allows
exactly those cycles, as ``epoch_in_step`` does.

For the clear queue's bound we also searched every state of the bank's issue
rule, compare stage, write stage and data stages, with the operation kinds, double
errors, cancels and stalls left free. The search found at most three clears
waiting. It was a short script outside the repository, so the check in every run
stands as the proof.

The translation cache's branch is bounded by ``a_install_write``
(``install_write_want |-> go_install_write``) in ``rtl/rac_hub_tlb.sv``. It holds in
all twelve runs, and on a copy that puts lookups ahead of the install's write it
fires 708 times in ``random`` with seed 1. ``make sim-bad-inputs`` runs all four
bad inputs and passes only when each named check fires.

The test command (``make test THREADS=4``) was run before and after the change.
The draw of mutants is the same, and so are the survivors::

  PASS  coverage     3 of 3 items passed, 246 s
  PASS  mutants      2 of 2 items passed, 964 s
          note: survivor 10 (all): rtl/rac_bank_skid.sv:97: u_bank2.u_reports.gen_slice[0].take_valid[1] stuck at 0 ...
          note: survivor 19 (all): rtl/rac_bank_clear_queue.sv:71: u_bank2.u_clears.owner[164] inverted ...
          note: survivor 107 (control): rtl/rac_bank.sv:208: u_hub.u_epochs.iv_start stuck at 1 ...

==========================  ==========================  ==========================
figure                      before                      after
==========================  ==========================  ==========================
lines                       1,287 of 1,287, 100%        1,303 of 1,303, 100%
branches                    576 of 578, 99.65%          584 of 586, 99.66%
mutants, all                28 of 30, 2 equivalent      28 of 30, 2 equivalent
mutants, control            19 of 20, 2 equivalent      19 of 20, 2 equivalent
RTL simulation, all runs    30.5 s                      34.6 s
==========================  ==========================  ==========================

The new lines and branches are those of the flags. The checks do not change the
mutation figures, because the mutants are simulated without assertions, and the
three survivors stay survivors for the reasons above. The
simulation time rose by 4.1 s, which holds the new checks and the machine's other
load, and it stays under the 40 s that the testbench is given.
