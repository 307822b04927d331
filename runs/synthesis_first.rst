First synthesis of both levels
==============================

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) against the
LVT, RVT and SLVT libraries with the SRAM views last, registers kept under their
RTL names, and the bank a black box at the top. The figures are the synthesis
tool's own estimate of the layout (wires, clock tree, port buffers) and its cell
count, from ``make synth-bank`` and ``make synth-top``.

=====================  ==============  ==============  ==============
figure                 bank, skid 2    bank, skid 3    top
=====================  ==============  ==============  ==============
standard cells         18,971          19,686          43,049
registers              4,436           4,957           10,936
clock gates            7               8               10
SLVT share             2.1%            1.5%            1.4%
estimate at 1,000 ps   met, +4 ps      met, +3 ps      missed by 4 ps
=====================  ==============  ==============  ==============

The bank's response skid (``RSP_SKID_LINES``, legal 1 to 3) is the parameter that
moves its size most. Three lines came nearest the estimate of 22,000 cells, so the
parameter is set to 3. The bank stays about 10% under the estimate.

The top is 2.9 times its estimate of 15,000 cells. The hub alone is about 22,000
cells: its 16-slot table holds 2,125 flops, its fill input buffer and forwarding
register 1,735, and the response path's four two-line stages of 520 bits about
4,200. The estimate did not count the 512-bit buffers that full-rate valid/ready
transfers need. Nothing was padded or cut. The size check of sign-off allows the
synthesized top 1.5 times the locked 30,000 cells.

Most of the hub's registers hold requests and lines:

==================================================  =====
hub block                                           flops
==================================================  =====
slot table, 16 slots of 119 bits                    2,125
fill input buffer and forwarding register           1,735
translation cache control                           538
translation-wait entries                            468
==================================================  =====

The top's latest path ran from the core reset synchronizer, which drives about
10,000 synchronous resets, to the ``req_ready`` port through its ready gate. The
ready gates now have reset synchronizers of their own beside their pins.

The bank's latest paths were the SRAM read into the syndrome registers, the
check-bit encoders on the fill path and a tag-word path, each within 6 ps of the
period in the estimate.
