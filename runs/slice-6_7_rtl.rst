.. ===========================================================================
.. slice-6_7_rtl.rst : taller slice, then two RTL changes from the reports
.. ===========================================================================

===================================================================
Runs slice-6 and slice-7: taller outline, bank order and row gates
===================================================================

1. Run slice-6: taller outline
==============================

The slice was rebuilt from synthesis on a die of 101.466 x 123.66 um, with
three fifths of the spare rows north of the banks and a hold margin of
6 ps (run slice-5). The tree landed inside the window (3,424 registers at
246.4 / 267.5 / 280.6 ps, SS) and hold repair needed 2,502 buffers instead
of 3,313. Global route still overflowed (``GRT-0101``, extra iterations),
so the run was stopped and the congestion reports of run slice-5 read
again against the RTL.

The cause is in the RTL's bank order. Beat bit ``i`` of a row lived in bank
0 (low beat) and bank 2 (high beat), which stand on opposite sides of the
slice, so each of the 256 egress bits selected between two banks 50 um
apart, and each ingress bit fed both. Every such net crossed the north or
south strip horizontally, which is where every overflow lay.

2. Run slice-7: bank order
==========================

``payload_buffer.sv`` now stores the low quarter of each beat in banks 0
and 1 and the high quarter in banks 2 and 3. Each egress and ingress bit
then stays with one pair of facing banks and its logic column. The change
is wiring only, and the bench passed unchanged (16 of 16 items, 4.00 beats
per cycle).

The tree of this run was late and wide, as the following lines of its
``cts_window.txt`` show: 3,424 registers at 241.0 / 298.8 / 369.4 ps. Every
late sink was a row register of the egress buffer, clocked by one gate for
all 512 bits of a row. Each such gated tree spanned the whole slice, and the
tree builder balanced the three of them badly against the rest.

3. Change for run slice-8
=========================

``egress_port.sv`` gives each quarter row (128 bits, one bank pair) a clock
gate of its own, twelve gates in place of three, all on the same enable.
The bench passed again (16 of 16 items).
