Top placement 4: response stage control, diagnostic and fill copies
===================================================================

These runs kept the floorplan of run 2 and changed the RTL, one cause at a time.
Each change below follows a failing path of the run before it.

- **Merge stage enables (4a).** The head of a response slice reloads whenever it
  is free, so ``out_ready`` from the next stage drove the enables of the slice's
  130 flops and the stage's own control through one tree. The head and spare
  registers of each merge slice now sit behind ``rac_clock_gate``, so the ready
  drives one gate and the control. The enable multiplexers went with it (37,150
  cells, down from 40,534).
- **Diagnostic copies (4a, 4b).** The diagnostic lane, data, write flag, address
  and macro select reached ``u_bank2`` 480 um from the register block. Each bank
  now gets its own copy, one cycle behind the engine and free to sit on the way to
  its bank, and each bank's done and read data are registered once on the way
  back. A diagnostic bank access takes two more core cycles.
- **Response reset (4b).** The response stages took their synchronous reset from
  the core synchronizer beside the hub, 170 um and 650 ps of buffers away. They
  have a synchronizer of their own now. Their flops still clear on the first edge
  after ``rst_n`` falls, as the other output valids do.
- **Scan chain order (4b).** The stitcher hands the placed flops to the chains in
  the order of the settings, and chain 5 was left a piece in the hub, 444 um from
  its ``scan_in`` pin. The chains of the farthest bank now choose first.
- **Merge data select (4c).** Flat synthesis shared the push of input 1 in a merge
  with the pop of the stage before it, so one net steered 130 data multiplexers
  and the other stage's handshake. The data multiplexers are now steered by the
  registered readies and the valids alone.
- **Fill pointer copies (4c, 4d).** The forwarded fill's header and each line
  quarter have their own copy of the slot pointer, and each bank its own copy of
  the header multiplexer, so no header net runs to four banks.
- **Occupancy logic (4d).** The merge and hop stages counted their entries with a
  two-bit adder after ``out_ready``. They now spell out full and empty case by
  case.
- **Region table (4e).** The region table stood 30 um in with its pin face west,
  and the region check was pulled 147 um east of it. It now stands 12 um in,
  turned MY, with its pin face east onto the input register and stage 1.

Results
-------

===================  ============  ============  =============  ========  ========  =======
run                  cells         WNS/TNS (ps)  at route (ps)  hold ps   overflow  util.
===================  ============  ============  =============  ========  ========  =======
run 2                40,534        -107 / -392   -196 / -8,320  -7        180       19.3%
4a                   37,150        -34 / -99     -97 / -2,516   -7        82        18.7%
4b                   36,673        -81 / -126    -108 / -1,129  -7        1,084     18.7%
4c                   37,493        -7 / -7       -150 / -3,640  -7        1,121     18.9%
4d                   38,722        -32 / -153    -101 / -1,593  -7        1,631     19.1%
4e                   38,327        0 / 0         -82 / -613     -7        3,003     19.1%
===================  ============  ============  =============  ========  ========  =======

The worst placement path of each run::

   4a  u_hub.u_slots.stamp[11]        from scan_in[5]                          -33.6 ps  444 um
   4b  u_bank3/fl_pid                 from u_hub.u_fill.forward_slot           -81.5 ps  212 um  buffers 658 ps
   4c  u_bank3/fl_va                  from u_hub.u_fill.header_slot             -6.7 ps  239 um
   4d  u_rsp_path.g_quarter[0].u_merge1.out_data  from u_bank1/rd_valid        -32.2 ps  225 um
   4e  (none)

Placement repairs slew and load only, so a long wire costs about 1.4 ps/um at
this stage against 0.33 ps/um with timing repair. The run-to-run spread of about
40 ps comes mostly from where the placer puts the ends of the 200 to 450 um
wires. The overflow grew in the south strip under ``u_bank0`` and ``u_bank1``,
which run 5 takes up. The notch corner and the hub stayed clean.

The worst hold at placement is 7 ps, on fill slot flops fed straight from the
fill pins. It is left to hold repair after the clock tree.
