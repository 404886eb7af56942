Repeater spacing trial
======================

The bus plan needs the delay of a long repeated wire at the slow corner. We
placed a chain of twelve equal buffers between two flops on a trial die, set
the flow's wire values of one layer, estimated the parasitics from the
placement and timed the chain at SS (0.63 V, 100 C) for several spacings. The
figure is the mean of rise and fall delay per 100 um, buffer included.

============ ======= ====== ====== ====== ====== ====== ======
buffer       layer   50 um  100 um 150 um 200 um 300 um 400 um
============ ======= ====== ====== ====== ====== ====== ======
BUFx4        M4      138    108    102    102    111    127
BUFx4        M6      129    96     86     82     82     88
BUFx8        M4      108    85     82     84     95     111
BUFx8        M6      100    72     65     64     66     73
BUFx12f      M4      79     66     66     70     81     96
BUFx12f      M6      71     53     50     50     54     61
============ ======= ====== ====== ====== ====== ====== ======

M5 and M7 with BUFx4 gave 94 and 77 ps per 100 um at 150 um.

The optimum is flat between 100 and 200 um on every layer. We take one
repeater every 150 um, of the BUFx8 to BUFx12f size, which gives 50 to 66 ps
per 100 um on M4 and M6. A run across the whole band (about 430 um) then
costs 220 to 290 ps, which fits into one cycle with the register overhead.
The trial uses the flow's estimated wire values, not extracted ones, so the
figures are estimates.
