=========================================
Top placement: long paths fixed in RTL
=========================================

The first placement of ``texel_cache`` on the full RTL (commit 67e68fe, bank views from the bank's placed database, SS, ideal clocks) missed the period by far more than the -47 ps allowed at this stage:

.. code-block:: text

   Placed timing      WNS -226.4 ps   TNS -33.0 ns   721 endpoints   hold +14.6 ps
   RTL of 9754dec     WNS  -24.9 ps   TNS  -0.27 ns   27 endpoints

Reading the worst paths gave three causes, all in the RTL:

- One ``strip_select`` register per texel slot, placed in the east column, drove 32 multiplexer selects in the north strip and 32 in the south strip. Its buffer tree took 450 to 550 ps, and the merged data then travelled about 450 ps back east to the texel register.
- ``tex_valid`` and ``l2req_valid`` had just been masked with the core reset register to stop a transfer at the first edge of a reset. That register drives every flop of the top, so its buffer tree sat on the output queue's 576-bit select through ``texel_taken``.
- The hit and miss counters added a popcount of the four result queue heads into a 32-bit sum in the cycle of the FIFO result write.

Fixes (commit 6a4188a):

- Each strip has its own copy of the stage-two select register, loaded from the stage before, so each copy sits next to its strip. Each copy is behind its own clock gate, because Yosys merges two flops with the same input and clock.
- A separate ``port_open`` register, loaded from the synchroniser output and the reset register, masks the two valid outputs. The queues run on the unmasked valid. ``port_open`` is low whenever the reset register is and for one cycle after release, when the queues are empty.
- The per-quad sums are registered and added one cycle later.

The bench's nine runs pass on the new RTL. The rerun of the top's placement is recorded with the routing run.
