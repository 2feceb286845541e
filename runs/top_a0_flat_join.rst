==============================================
Flat timing: nets joined across the bank pins
==============================================

Flat timing read the top's SPEF at the top and the bank's SPEF once for each placement with ``-path``. A net that crosses a bank pin has a part in each file, and OpenSTA annotated only the part that holds the net's driver. A bank output's wire into the top therefore had no delay, the clock into a bank lost its top-side wire, and the top's nets into the banks lost the bank side. Each session listed 3,905 partially unannotated drivers, and since commit bc98d02 every session failed on them.

We now join the two SPEFs before the session. ``scripts/join_spef.py`` writes the top's nets, each placement's nets under its path, and each net across a bank pin as one ``*D_NET`` from its driver to every load on both sides, joined at the bank pin node and named after the top's net. The session reads that one file at the top, twice as before (the second read after the SDC). The inputs were a top netlist from the tree stage with an estimated SPEF, and the bank's final netlist and SPEF. The join itself takes about 35 s and writes 359 MB:

.. code-block:: text

   join spef: 4 placements of texel_bank, 5076 bank pins joined to 3905 top nets, 64 bank pins alone on their top net, 0 bank pins open
   Found 1039 unannotated drivers.
   Found 0 partially unannotated drivers.

The 64 pins alone on their top net are 16 ``pending`` bits of each placement that the top does not read. The 1,039 unannotated drivers have no load: 987 outputs of the clock tree's dummy loads (327 in the top, 165 in each placement) and 52 RAM outputs (``rdata_out``) left unread.

The path from ``u_bank1/pending[12]`` into ``u_head.pending_copy[76]`` at func SS, in ps:

.. list-table::
   :header-rows: 1

   * - 
     - separate SPEFs
     - joined SPEF
   * - ``u_bank1_clock_delay_6``, cell and wire to ``u_bank1/clkbuf_0_clk``, max
     - 24.0 + 0.0
     - 37.7 + 5.4
   * - same, min
     - 19.9 + 0.0
     - 32.6 + 4.5
   * - ``u_bank1/output6887``, cell and wire to the register, max
     - 22.1 + 0.0
     - 47.5 + 12.7
   * - same, min
     - 20.8 + 0.0
     - 38.9 + 11.0
   * - launch clock at ``u_bank1/pending[12]$_SDFFE_PN0P_``, max / min
     - 802.5 / 701.9
     - 831.9 / 728.6
   * - setup slack
     - 739.5
     - 659.2
   * - hold slack
     - -38.6
     - +20.9

Both drivers now also see the wire capacitance on the far side of the pin (the bank output 11.1 fF against 0.5 fF), which accounts for most of the added cell delay. The sessions give, in ps, the worst setup and hold of each and the hold of the ``out`` rows of ``u_bank0`` to ``u_bank3``:

.. list-table::
   :header-rows: 1

   * - session
     - separate SPEFs
     - joined SPEF
   * - func SS
     - -120.0 / -38.6
     - -112.6 / -23.0
   * - func SS, bank outputs' hold
     - 68.6, -38.6, 14.3, 0.2
     - 96.1, 13.5, 41.8, 52.7
   * - func FF
     - 74.1 / -28.4
     - 75.0 / -18.9
   * - func FF, bank outputs' hold
     - 19.9, -28.4, -5.7, -3.8
     - 32.4, 2.4, 6.8, 20.6
   * - shift SS
     - 6997.7 / 9.2
     - 7001.0 / 0.6
   * - shift SS, bank outputs' hold
     - 68.6, 83.9, 14.3, 59.1
     - 96.1, 117.6, 41.8, 110.6
   * - shift FF
     - 7399.0 / -13.8
     - 7386.7 / -11.7
   * - shift FF, bank outputs' hold
     - 19.9, 28.1, -5.7, 18.4
     - 32.4, 49.6, 6.8, 45.3

Every bank output row now passes hold in every session. The sessions that fail do so on the top's own paths (func SS setup -112.6 ps and hold -23.0 ps, func FF hold -18.9 ps, shift FF hold -11.7 ps), as on these inputs before. The top's worst own hold paths now start at input ports (``scan_in`` in func, ``l2req_ready`` at shift SS), whose delays count from a register at the mean clock arrival, and that reference moves with the bank clocks' top-side wire. At shift SS the path from ``l2req_ready`` kept every delay and lost 8.7 ps of input delay (clock network 745.2 ps against 753.9 ps).

The broken inputs of ``make check-flat-timing-join-negative`` stop the join, and the top's SPEF without its first net fails the session on its driver (``make check-flat-timing-annotation-negative``):

.. code-block:: text

   join spef: build/checks/flat_join_broken/texel_cache.spef: net pending\[76\] lacks the bank pin u_bank1:pending[12]
   join spef: build/checks/flat_join_broken/bank/bank_vectors_func_SS.spef: no net has the port node pending[12]
   flat timing: 1 of 1040 unannotated drivers have loads or were not found
   flat timing: unannotated driver _27412_/Y has loads on net _00000_

What was not run: the routed R18 top and the release databases were not timed again with the joined SPEF. A session takes about 11 minutes at func and 7 at shift, and each peaks at about 3 GB, so the four sessions of ``make check-flat-timing`` side by side need about 12 GB.
