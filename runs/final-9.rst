final-9: handshake inputs with a data pin's timing window (review finding P1)
==========================================================================

At the top, the partition's four handshake inputs (``host_req_valid``,
``host_rsp_ready``, ``sched_req_ready``, ``sched_rsp_valid``) missed hold by up
to 76 ps in run top-signoff-1, and setup and hold could not both be met. The
port budgets count from the registers' mean arrival, about 1.1 ns down a
derated trunk, so the top leaves each partition pin a fixed window. A data
pin, which reaches one register, needed about 130 ps of it at SS in final-5
(setup plus hold time of the partition's view). The handshake inputs needed 220 to 400
ps, because each reached the sequencer's grants and a whole port register's
load enable as well as a few counts, and the spread between their longest and
shortest branch went into the window.

Four partition runs led to the fix. Each was judged by the setup and hold
times that the partition's slow view gives the pin, and one by sign-off's
slack on a top routed on its views.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``host_req_valid``
     - ``host_rsp_ready``
     - ``sched_req_ready``
     - ``sched_rsp_valid``
   * - final-5
     - grants from the port's ready
     - 84 / 136
     - 126 / 181
     - 226 / 173
     - 91 / 154
   * - final-6
     - three-entry buffers, grants from registered room flags
     - 140 / 147
     - 129 / 128
     - 162 / 166
     - 89 / 132
   * - final-7
     - the flow pads the short branches by 80 ps
     - 148 / 59
     - 142 / 37
     - 227 / -15
     - 201 / -9
   * - final-8
     - host requests land in a register; buffers drive the port from the
       oldest entry
     - 34 / 141
     - 114 / 145
     - 60 / 128
     - 137 / 115
   * - final-9
     - next counts formed before ready selects one; handshake inputs
       budgeted 200 ps tighter; ``host_req_ready`` registered
     - -58 / 158
     - -22 / 145
     - -45 / 159
     - -47 / 165

Setup / hold time in ps at SS, first table entry of the slow view.

The padding of final-7 reached the long branches as well as the short ones,
and the top routed on those views (base layout of top-eco-5) missed setup by
54 ps at ``host_req_valid`` and 53 ps at ``host_rsp_ready``: the top leaves
these pins about 100 ps of setup time at SS, with no repeater to remove. The
padding was taken out. In final-8 the response buffers drive the port through
a multiplexer with a registered one-hot select, so the ready input no longer
enables a whole data register, and every host request lands in a register
with no enable, so ``host_req_valid`` reaches one register through one gate.
``host_rsp_ready`` still needed 114 ps, because synthesis had built the
buffer's count as seven gates in series behind it while the link budget left
320 ps of slack. In final-9 the next counts are formed with and without a
departing beat, the port's ready selects one, and the partition's constraints
give the four pins 200 ps less than the link budget. ``host_req_ready`` went
back to a register after the multiplexer of final-8 had made it 83 ps later.

The data pins of final-9 need 70 to 75 ps of window at SS, the handshake
inputs 100 to 123 ps. Outputs at SS (clock to output, falling): ``host_req_ready``
521 ps, ``host_rsp_valid`` 508 ps, ``host_rsp_data[0]`` 448 ps,
``sched_req_data[3]`` 495 ps. The routed partition meets the flow's timing
with 12 ps to spare and has no router violation. The synthesized partition has
46,244 cells (45,984 at final-6, 45,067 at final-5).
