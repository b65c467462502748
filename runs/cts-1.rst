cts-1 and cts-2: macro clock pins on the register tree
=======================================================

The clock tree was built for the registers alone, with the six clock pins of
the four macros taken off ``clk`` before the tree and hung on it afterwards.
Run cts-1 joined each pin to the leaf net whose buffer was nearest. Two of
those leaves lay over 30 um from the staging macros, and the leaf buffer of
``u_stage.u_high`` already drove 40 registers.

::

    40   76.55   88.85   48.16  206.90 ^ clkbuf_leaf_160_clk/Y (BUFx12f_ASAP7_75t_L)
                130.51   51.32  258.22 ^ u_stage.u_high.u_macro/rclk (fakeregfile_128x64)

The macro pin then saw a 130 ps edge and was clocked about 70 ps after the
registers around it, which cost setup on every read of the staging buffer and
hold into the macros. Repair closed it with 894 hold buffers.

Run cts-2 gives each macro a buffer of its own beside its clock pins, of the
same cell as the nearest leaf buffer and fed from that buffer's input net. The
macro is thus one buffer below the same branch as its registers, and its pins
see a short wire. The hold buffers fell to 369.

.. list-table::
   :header-rows: 1

   * - Figure (after the tree, before repair)
     - cts-1
     - cts-2
   * - ``u_stage.u_high`` rclk latency, slow (ps)
     - 258
     - 222
   * - setup skew by report_clock_skew, uncertainty included (ps)
     - 110
     - 73
   * - worst setup slack (ps)
     - -110
     - -110
   * - worst hold slack (ps)
     - -36
     - -18
   * - hold buffers added by repair
     - 894
     - 369
   * - worst setup and hold slack after repair (ps)
     - 2.6 and 10.0
     - 4.6 and 10.0

The tree for the registers alone reported a latency of 188 to 191 ps and
3 ps of skew at the slow corner, with -max_skew 60. The worst setup path
before repair is the port path to ``host_rsp_valid`` in both runs, which the
repair closed. The macro pins' latency at the fast corner and the clock
slew at the macro pins were not read here, and are left to sign-off.
