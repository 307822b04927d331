Sign-off 1: the first full sign-off of both levels
==================================================

Both levels were routed by the committed flow and judged by the sign-off command
with every check, in the modes func and shift at SS, TT and FF. The bank ran at
commit ``0ad05de`` with ``--record``, on the layout of record ``bank_route_1``
run 5. The top ran on the layout of its second route (``runs/top_route_1.rst``
gives the first), made by the same commit with the top's final-stage fix of
``9912489``.

Bank
----

The bank passes every check (``SIGNOFF PASS rac_bank-base: 27 passed``), and its
figures are recorded in ``runs/signoff.csv``::

  PASS  routing      6 of 6 items passed, 371 s
  PASS  slack        36 of 36 items passed, 1020 s
  PASS  ir           2 of 2 items passed, 1610 s
  PASS  clocks       10 of 10 items passed, 1760 s
  PASS  drc          3 of 3 items passed, 1904 s
  PASS  gatesim      24 of 24 items passed, 1930 s
  PASS  mutants      2 of 2 items passed, 2150 s
  figures: ... power_mw=71.05 period_ns=1 setup_slack_ns=0.047986 hold_slack_ns=0.006238 ...

==========================  ============  ============  ============
figure                      SS            TT            FF
==========================  ============  ============  ============
setup slack, func           +48.0 ps      +205.8 ps     +283.2 ps
hold slack, func and shift  +20.3 ps      +12.1 ps      +6.2 ps
==========================  ============  ============  ============

Clock latency is 278 ps with 24.5 ps of skew, and the port registers lie within
15.3 ps of the mean. Power is 71.05 mW, 65.4 mW of it in the six SRAMs, and the
static drop 0.34% (2.36 mV) fed at the top's M6 crossings. Coverage is 100% of
lines and 99.5% of branches, and 27 of 30 mutants and 18 of 20 control mutants
are caught.

Three earlier bank runs decided the changes recorded in ``runs/bank_route_1.rst``:
55 ports without a buffer (electrical), a scan-chain head clocked 95 ps after the
mean (clocks), and 0.54% of drop on VDD at a strap pitch of 5.4 um (ir).

Top
---

The top's first sign-off ran on run 2a of ``runs/top_route_2.rst`` and found the
routing faults at the off-pitch banks, 87 shorts in LVS, and the banks' scan
inputs wired otherwise than in the RTL (rtl and equiv). Its run was stopped once
those were understood. The run below is on run 2c: the banks on the track pitch,
and each chain entering its bank from the top's ``scan_in`` pin. It was made with
the bank simulated by its routed netlist in the gate-level runs, a setting that was
then taken back because the RTL checks would use it too (the README gives why).

::

  PASS  equiv        6 of 6 items passed, 380 s
  PASS  rtl          6 of 6 items passed, 459 s
  FAIL  slack        36 of 42 items passed, 644 s
          fail hold/func/FF: -0.010033 ns (at least 0), u_rsp_path.g_quarter[0].u_merge0.out_data[73]$_DFF_P_/QN
          to u_req_pipe.g_entry[1].value[48]$_DFF_P_/SI; 24 of 26642 endpoints miss, by 0.04245 ns in all
  PASS  lvs          7 of 7 items passed, 1331 s
  PASS  gatesim      24 of 24 items passed, 1947 s
  PASS  routing      6 of 6 items passed, 2240 s
  PASS  clocks       16 of 16 items passed, 2473 s
  FAIL  ir           0 of 2 items passed, 2742 s
          fail drop/VDD: 3.0837 % (at most 2.5), 21.6 mV at u_hub.u_tlb_way0.u_macro (142.652, 277.344)
          fail drop/VSS: 4.4769 % (at most 2.5), 31.3 mV at u_hub.u_tlb_way3.u_macro (221.946, 277.344)

==========================  ============  ============  ============
figure                      SS            TT            FF
==========================  ============  ============  ============
setup slack, func           +35.6 ps      +170.8 ps     +235.6 ps
hold slack, func and shift  -9.8 ps       -9.4 ps       -10.0 ps
==========================  ============  ============  ============

The IR analysis counts each bank with the 71.05 mW of its own run ("each rac_bank
counts with the 71.05 mW of its own run"). An earlier IR run, made while the bank's
sign-off folder was being rewritten, found no bank run and counted the banks at
0 mW, and fed each M7 strap at one point a bump; it read 5.1% and 6.9%.

The project's own checks on the same layouts:

==================================  =====================================================
check                               result
==================================  =====================================================
floorplan and scan, bank and top    pass; bank 58.3% with tree and repair cells, top
                                    18.3%, channels 11.96 um
scan shift through every chain      pass; 2 bank chains, 9 top chains
four-state run after reset          pass; 10 control outputs known, RTL and gates
flat timing, func SS                fail; setup -45.9 ps, fill_data to the hub's fill
                                    slots; hold +20.3 ps
flat timing, func FF, shift SS/FF   pass; hold +4.2 ps at FF, shift setup +131.5 ps
port-register skew                  fail at SS (50.2 ps from the mean, 54.8 ps between
                                    sides), pass at FF (32.4 ps)
cell report, SLVT share             bank 0.2%, top 13.6%
==================================  =====================================================

The run ended ``SIGNOFF FAIL rac_top-base (not signed off): 25 passed; failed:
structure, ir, slack, levels``::

  FAIL  structure    6 of 7 items passed, 112 s
          fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": rebuffer3661.A, rebuffer3663.A
  PASS  drc          3 of 3 items passed, 4744 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail rac_bank: no run of its own has judged this GDS; see 'signoff help levels'
  figures: ... power_mw=82.416 period_ns=1 setup_slack_ns=0.035581 hold_slack_ns=-0.010033 timed_endpoints=54806 ...

Two faults came from the build, not the design. The bank's GDS had been merged
again by a later make (same DEF, a new file), so the bank's own run had not judged
the GDS that the top read (levels). And the bank's timing views were written again
by a make during the top's run, the top was synthesized again against them, and
its layout was rebuilt at 08:27, ten minutes into this run. The run judged the
layout it had exported at its start. Of the project's own checks above, the
floorplan check read that layout too, and the scan shift, reset, flat timing, port
skew and cell report read the rebuilt one, of the same commit and floorplan. Both rebuilds follow from targets
that make takes as changed whenever their recipe runs; the GDS now follows its
DEF's content, and the views' rebuild is open.
