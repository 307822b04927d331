Diagnostic word 1: one macro operation per diagnostic access
=============================================================

A diagnostic access of a bank word was split into one bank operation per 32-bit
lane, so lookups, fills and sweep steps issued between the lanes. A lookup could
meet a tag word with a new lane 0 and an old lane 1 and hit on a line that was
never installed, a data write could show a single error between its two lane
writes, and a read could return lanes of two lines. The bank's port stays as it
is, one lane per access and lane 0 first, so the bank now gathers a write's lanes
and writes the word in one operation, and reads the whole word in one operation
and answers the later lanes from a copy. These runs laid out the base bank on
each form of the change to detailed routing.

Forms tried
-----------

- **One word register for all six macros** (``5952b16``). A 256-bit register in
  the bank's logic took the tag word from the compare stage and a data or check
  word from the syndrome stage. Every data quarter then sent 128 bits to it and
  took 128 bits from it, and the returned lane was picked from one lane register.
  The global route stayed above 11,500 overflowed tracks through the repair rounds
  that were read, and detailed routing left 21,367 violations, most of them shorts at the mouths of alleys A and B, where
  the quarters' wires leave the data macros' row.
- **A copy beside each macro** (``587dc7d`` without the lane pick). The tag word's
  copy sits by the compare stage, each quarter's by its data macro and the check
  word's by the check macro, so only a lane crosses the bank each way. The global
  route still ended at 3,328 tracks, and setup missed by 41.7 ps on
  ``diag_lane`` through every copy's lane select to ``dg_rdata``, whose repair
  buffers filled the same mouths::

    Startpoint: diag_lane[0]$_DFF_P_
    Endpoint: dg_rdata[27]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      ...  rebuffer935/Y (BUFx5_ASAP7_75t_R)  rebuffer3599/Y (BUFx6f_ASAP7_75t_R) ...
                                    -41.71   slack (VIOLATED)

- **The copies with a lane pick of their own** (``587dc7d``). Each copy picks its
  lane by a one-hot register loaded a cycle after the access, and the answer
  comes a cycle later. The base bank routed clean with setup met and hold at
  +8.55 ps, but in 11,919 um2 of design area against release 1.1's 11,470, and the
  final revision's bank no longer placed: global placement stopped at a minimum
  feasible density of 0.666 against the target of 0.62 (GPL-0302).
- **Copies one lane short** (``6ca0367``). A write takes its last lane from the
  request register, which holds it until the write ends, and a read returns lane 0
  as its operation ends, so each copy holds one lane fewer: 640 flops a bank
  instead of 832. At the density of 0.62 the base bank kept 2 router violations
  after the routed repair, and the final bank still did not fit. At 0.68 both
  route clean.

Results
-------

The flow's own final report of each bank, at 8 threads (4 for release 1.1's row,
a clean rebuild of ``597fae3``, and 6 for the last two rows). Hold is the flow's
worst hold slack.

====================================  ========  ==========  ==========  =======  =========
form                                  synth     placed      global      DRC      hold
                                      cells     cell area   route
                                                um2         overflow
====================================  ========  ==========  ==========  =======  =========
release 1.1, base                     17,988    3,243.1     47          0        +8.61 ps
one word register, base               18,549    \-          > 11,500    21,367   \-
copies, lane pick, base               20,529    \-          1,199       0        +8.55 ps
copies, lane pick, final              \-        3,890.2     not placed  \-       \-
copies one lane short, 0.62, base     19,919    3,572.5     1,611       2        +7.55 ps
copies one lane short, 0.68, base     19,919    3,569.4     870         0        +9.86 ps
copies one lane short, 0.68, final    \-        3,771.8     760         0        +7.48 ps
====================================  ========  ==========  ==========  =======  =========

Setup was met in every routed row. The global route overflow is the router's last
count before detailed routing, which brought every row but the first form's to 0
or 2 violations. The placed utilization of the floorplan check is 55.8% (base) and
58.8% (final) against release 1.1's 51.0% and 54.3%, so the bank no longer meets
the specification's 51% and about 55%. That stands in ``signoff/pending``.

Not run
-------

The central register and the first copies were not laid out in the final
revision, and no form but the last reached the top.
