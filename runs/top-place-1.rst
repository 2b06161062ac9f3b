top-place-1: the top on the real tile, before pipelining
========================================================

The first placement of the top with the real tile abstract (die 863.6 x
293.0 um, 64.8% utilization with the macros, 9,913 flops) missed by far::

   setup WNS   -241.8 ps
   setup TNS   -23247.2 ps
   Startpoint: u_up_port.peer_ready_q$_DFF_P_
   Endpoint: u_up_port.tx_data_q[12]$_DFF_P_

Two families of paths made up the misses. The eigenvector forwarding of a
middle node ran from the east receive FIFO to the west ``up_tx`` port
register in one cycle, and the credit decision at the west end reached
back to the FIFO's pop in the same cycle, a round trip of about 1.7 mm.
The gather buses of the outer tiles crossed about 400 um into a 16-way
selection at the centre (-201 ps from ``u_tile_t7``).

The fix was in the RTL (commit ef39f5d): two-entry skid buffers with
registered valid, ready and data on every link path that crosses more than
half the die, and a gather register for each group of four tiles beside
the broadcast copies. It added about 3,500 flops, and the testbench's
relay figure rose from 780 to 792 cycles of the 800 allowed.
