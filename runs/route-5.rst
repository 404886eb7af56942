Input lead inside the port skew rule, narrowed crossing bounds, kept port buffers
================================================================================

Route-4 failed sign-off's port register rule: with a lead of 50 ps the west
input registers stood 45 ps before the mean clock arrival at SS, where 40 ps
(5% of the period) is allowed. This run takes the lead down to 25 ps, and is
the first layout built with the narrowed crossing bounds (run exceptions-1).

Narrowed bounds and synthesis
-----------------------------

The crossing bounds change no requirement in the timer, but synthesis reads
the functional SDC too, and its result moved: 64,470 cells where the old SDC
gave 64,485, with a different worst path before layout (-171.5 ps in the
reducer's sums, where it was -263.3 ps in its maxima). The layout runs from
here on start from that netlist. The RTL is unchanged.

Lead trials
-----------

Each trial ran the whole flow with only ``PORT_INPUT_LEAD`` changed. The
results at the ECO stage scatter more than the lead alone explains: the
repair after the tree swaps a different share of cells to SLVT each time,
and faster cells bring more hold buffers on short paths.

======== ========== ====== ========== ========== ====== =========== =============
run      netlist    lead   setup WNS  hold, FF   SLVT   hold bufs   input regs at
                    (ps)   SS (ps)    (ps)                          SS (ps)
======== ========== ====== ========== ========== ====== =========== =============
route-4  old SDC    50     +12.0      +5.3       5.3%   351         -49 (sign-off -45, fails)
lead-30  old SDC    30     +22.9 (GR) +5.0 (GR)  14.4%  672 (GR)    not read
lead-40  narrowed   40     +10.4      +5.1       15.8%  966         -43
lead-35  narrowed   35     +5.0       +5.5       13.5%  1,163       -33
lead-0   narrowed   0      +15.6      +5.2       16.1%  1,498       not read
lead-25  narrowed   25     +44.1      +5.4       17.4%  460         -27
======== ========== ====== ========== ========== ====== =========== =============

(GR: global route stage; the others at the end of the ECO stage.) A lead of
25 ps keeps the input registers well inside the rule, and gave the fewest
buffers of the trials on the new netlist.

Kept port buffers
-----------------

Sign-off's timing checks on lead-25 passed ``slack`` and failed one item of
``electrical``::

   FAIL  electrical   12 of 13 items passed
     fail port_buffers: 1 ports meet logic with no buffer or pad between: ftie_ready

At the start of the clock tree stage ``ftie_ready`` met a buffer alone, so it
got no port buffer; the repair in the same stage then took that buffer out
and joined the port to a gate. The stage now keeps every buffer and inverter
that a port meets, as it keeps the port buffers it inserts, and the ECO stage
applies the same rule again before its repair. The chain stitching after the
tree has to rewire the input of a kept ``scan_out`` buffer, and lifts the
keep for that one change. This is route-5.

End of the ECO stage::

   cells 72501 (SLVT 13.7%), cell area 12935 um2, utilization 64.4% with banks
   setup WNS 20.3 ps, TNS 0.0 ps at SS; hold WNS 10.2 ps at SS, 5.5 ps at FF

=============================== ============ ============ ============
hold buffers by endpoint        route-3      route-4      route-5
=============================== ============ ============ ============
scan inputs                     8,270        73           58
bank inputs                     2,125        0            5
data inputs from ``tie_data``   853          181          394
other data inputs               1,168        92           55
mixed and logic                 300          5            0
all                             12,716       351          512
=============================== ============ ============ ============

The tree has 1,333 buffers in 11 to 21 levels, 16,614 of the 17,782 chain
links join flops of one leaf net, and 441 buffers and inverters at ports are
kept. Global routing left one gcell edge one track over its adjusted
capacity, with free tracks, and the router and the ECO stage ended with no
violation. Sign-off figures of this layout are in the whole run that follows
(signoff-4).
