r02: first placements at 48 lanes
=================================

The first placements met three faults of the flow before timing could be read. Placement repair stalled for over 20 minutes because every flip-flop resize re-estimated the unbuffered clock net of 10,000 sinks, so flip-flop sizes are held until the clock tree. Hard placement blockages over the SRAM channels left cells stuck inside them at legalization (``DPL-0033``, detailed placement checks failed), and soft blockages let unrelated cells into a channel, which the floorplan check caught. The channel rows are now cut back to two 12 um bands along the macro edges, which hold only the parked interface registers.

r02a then placed with a worst slack of -1.085 ns::

    tns max -4.724
    wns max -1.085
    est_rdata[22]$_DFFE_PP_/Q    pkt_out_data[22]$_DFFE_PN0P_/D                  -1.09
    est_rdata[22]$_DFFE_PP_/Q    u_cfg.u_response.fifo_entry[0][22]$_DFFE_PP_/D  -1.04

The start point is the capture register of an estimate SRAM in the west or east column, and the end point is the response buffer of ``cfg`` in the north band, through the cell select. The estimate words now pass one more register in ``pkt_response`` before the buffer, which grew from four to eight entries so that a response keeps one word a cycle.

r02b placed the same design with that change and met timing. The 20 worst paths were all ``pkt_out_ready`` to ``pkt_out_data``, at +1.15 to +1.31 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02a
     - r02b
   * - WNS (ns)
     - -1.085
     - 0.000
   * - TNS (ns)
     - -4.724
     - 0.000
   * - worst path
     - ``est_rdata`` to ``pkt_out_data``
     - ``pkt_out_ready`` to ``pkt_out_data`` (+1.15)
