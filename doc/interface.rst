Wallisite-WFQ interface
=======================

``wfq_slice`` talks to the queue manager of one egress port over five
valid/ready interfaces, all on the rising edge of ``clk``. A transfer happens
in every cycle in which both valid and ready are high. A sender must hold
valid and data stable until the transfer, and a receiver may drop ready at
any time. No ready depends combinationally on the valid of the same
interface.

Ports
-----

======================  =====  ======  ==========================================
port                    width  dir     use
======================  =====  ======  ==========================================
``clk``                 1      in      core clock, 850 MHz; scan shift clock
``rst_n``               1      in      reset, active low, asynchronous at the pin
``evt_valid``           1      in      enqueue event offered
``evt_data``            64     in      enqueue event
``evt_ready``           1      out     event accepted
``cfg_valid``           1      in      configuration packet offered
``cfg_data``            64     in      configuration packet
``cfg_ready``           1      out     configuration packet accepted
``deq_valid``           1      in      dequeue response offered
``deq_data``            32     in      dequeue response
``deq_ready``           1      out     dequeue response accepted
``gnt_valid``           1      out     grant offered
``gnt_data``            64     out     grant
``gnt_ready``           1      in      grant accepted
``rpl_valid``           1      out     configuration reply offered
``rpl_data``            64     out     configuration reply
``rpl_ready``           1      in      configuration reply accepted
``scan_en``             1      in      scan shift enable, 0 in functional mode
``scan_in``             18     in      scan chain inputs
``scan_out``            18     out     scan chain outputs, 0 until scan is inserted
======================  =====  ======  ==========================================

The scan ports are declared in the RTL so that the RTL, the netlist and the
abstract have the same pins. The flow connects them to the chains.

Flows and the grant cycle
-------------------------

A flow is a number from 0 to 4095 that the queue manager keeps a packet queue
for. The scheduler knows only the length of the head packet of each flow and
its reciprocal weight. A flow is in one of three states.

============  ==================================================  ===============
state         meaning                                             entry bits
============  ==================================================  ===============
idle          its queue is empty                                  backlogged 0
eligible      it has a head packet and may be granted             backlogged 1, in flight 0
in flight     it was granted, and its dequeue response is due     backlogged 1, in flight 1
============  ==================================================  ===============

The normal cycle of a flow is:

1. The queue manager sends an event when the first packet arrives in an
   empty queue. The flow becomes eligible.
2. The scheduler grants it. The flow goes in flight.
3. The queue manager dequeues the packet and sends a dequeue response. It
   carries the length of the new head packet, and the flow is eligible again,
   or it carries the empty bit, and the flow is idle.

Every grant is exact. The flow granted is the eligible flow whose finish tag
is the smallest, compared modulo 2\ :sup:`24` as set out in the
specification, and among equal tags the lowest flow number wins.

Events
------

=========  ======  ===========================================
bits       field   meaning
=========  ======  ===========================================
[11:0]     flow    flow number
[25:12]    length  length of the head packet in bytes, 1 to 16383
[63:26]    --      ignored, send 0
=========  ======  ===========================================

An event for an idle flow makes it eligible with the tag
``max(old tag, V) + increment``. An event for a flow that is eligible or in
flight changes nothing and counts in the dropped event counter.

The queue manager must not send an event for a flow between a grant of that
flow and either the acceptance of the flow's empty dequeue response or a
reset of the block. A flow whose last packet is granted is still in flight,
so an event sent before its empty response has been accepted is dropped,
and once that response arrives the flow is idle with a packet waiting that
the scheduler does not know of. The testbench treats such an event as a
protocol error of the queue manager.

Dequeue responses
-----------------

=========  ======  ===========================================
bits       field   meaning
=========  ======  ===========================================
[11:0]     flow    flow number
[25:12]    length  length of the new head packet, 1 to 16383
[26]       empty   the queue is now empty
[31:27]    --      ignored, send 0
=========  ======  ===========================================

A response without the empty bit makes a flow in flight eligible, with the tag
``max(old tag, Vmax - 2^21) + increment``. A response with the empty bit
makes it idle and leaves its tag alone. A response for a flow that is not in
flight changes nothing and counts in the dropped response counter. A
response may be offered from the cycle in which its grant is transferred.

A response with the empty bit must still carry a nonzero length (1 will do),
which the scheduler ignores. A length of 0 therefore never occurs in correct
traffic, on any response. If a length of 0 does arrive, it is taken as 1.

Configuration packets
---------------------

Every configuration packet gets exactly one reply, and replies come back in
the order in which the packets were accepted. A packet is accepted only when
a place is reserved for its reply, so replies held up by ``rpl_ready`` stop
configuration and nothing else.

=========  =========  ===========================================
bits       field      meaning
=========  =========  ===========================================
[11:0]     flow       flow number (weight and entry operations)
[3:0]      register   register number (status read)
[31:16]    weight     reciprocal weight (weight write)
[59:52]    id         returned unchanged in the reply
[63:60]    op         operation, below
=========  =========  ===========================================

Bits not listed for an operation are ignored.

====  ===============  ===========================================================
op    name             action
====  ===============  ===========================================================
1     weight write     sets the flow's reciprocal weight; 0 is refused
2     weight read      returns the flow's reciprocal weight in data[15:0]
3     entry read       returns the flow's tag entry in data[31:0]
4     status read      returns a status register in data[31:0]
else  --               refused
====  ===============  ===========================================================

Replies
-------

=========  ========  ===========================================
bits       field     meaning
=========  ========  ===========================================
[31:0]     data      read data, 0 for a write or a refusal
[49:48]    result    0 done, 1 refused (weight 0), 2 refused (unknown op or register)
[59:52]    id        from the packet
[63:60]    op        from the packet
others     --        0
=========  ========  ===========================================

A tag entry reads as ``{tag[29:0], in flight, backlogged}``, where the tag is
the 24-bit finish tag with the six epoch bits above it.

Status registers
----------------

====  ==================  ====================================================
reg   name                contents
====  ==================  ====================================================
0     status              bit 0 is 1 (initialisation done); bits 3 to 1 are
                          reserved and read 0; other bits read 0
1     dropped events      events dropped, 16 bits, saturating
2     dropped responses   dequeue responses dropped, 16 bits, saturating
3     refused packets     configuration packets refused, 16 bits, saturating
4     virtual time        V, the last winner's 30-bit tag
5     highest time        Vmax, the highest V reached, 30 bits
6     grant count         grants transferred on the grant port, 32 bits,
                          wrapping; a transfer counts from the second cycle
                          after it
else  --                  refused (result 2)
====  ==================  ====================================================

A status read samples its register in a cycle between its acceptance and its
reply, at the earliest the cycle after its acceptance. Counters are cleared
only by reset.

Grants
------

=========  ======  ===========================================
bits       field   meaning
=========  ======  ===========================================
[11:0]     flow    flow granted
[41:12]    tag     its finish tag, 30 bits; this is the new V
[63:42]    --      0
=========  ======  ===========================================

Grants leave in the order of selection through a queue of four. A selection
takes its winner only if the queue has room for the grant in cycle 3 of the
selection's frame, so ``gnt_ready`` held low stops selection and nothing
else. A grant behind others in the queue reaches ``gnt_valid`` in the cycle
after the grant ahead of it is transferred. A grant reaches
``gnt_valid`` at most 8 cycles after its selection starts when the queue is
empty.

Where requests meet
-------------------

============================================  ==========================================
case                                          outcome
============================================  ==========================================
response and event offered in one cycle       both may be accepted; the response takes
                                              effect first
two commands on one flow                      they take effect in the order of acceptance
response or event and a grant on one flow     the grant's in-flight bit is never lost; a
                                              command that read the entry before the
                                              grant sees the flow as not in flight
event for an eligible or in-flight flow       dropped and counted
response for a flow not in flight             dropped and counted
weight write and a command on the same flow   order free, except that a command accepted
                                              after the write's reply has been
                                              transferred uses the new weight
entry read and a command on the same flow     a command accepted in an earlier cycle
                                              has taken effect; order free in the same
                                              cycle
two configuration packets on one flow         in order of acceptance
grant selection and a command's merge         a command takes part in every selection
                                              that starts at least 128 cycles after
                                              its acceptance; earlier, order free
============================================  ==========================================

Reset
-----

``rst_n`` may be asserted at any time, without a clock. It is synchronised
inside, so both its assertion and its release take effect two or three rising
edges after the pin changes. From then on while reset is asserted, and for
the 256-cycle initialisation sweep that follows, every ready and valid output
of the block is low. Every ready rises on the 259th or 260th rising edge
after ``rst_n`` rises, which is two or three edges in the synchroniser, 256
for the sweep and one for the ready registers. The clock must run for at
least three cycles while ``rst_n`` is low. The sweep clears every tag entry
(tag 0, epoch 0, idle) and sets every reciprocal weight to 2048 (a weight of
one, so that the increment equals the length). V, Vmax, the counters, the
grant queue and the replies are cleared. Anything inside the block when
reset arrives is lost, including grants and replies not yet transferred.

After a reset of the block, the queue manager treats every flow as idle. It
sends no response for a grant transferred before the reset, and it sends an
event for every flow with a packet queued. A reset of the queue manager's
scheduling state must assert ``rst_n`` as well.

The first transfer may happen in the first cycle in which a ready is high.
