Basslet-DEINT interface
=======================

This is what is seen at the ports and registers of ``basslet_deint``. The operation behind it is in
the Basslet-DEINT specification. Every port is a scalar or a packed vector.

Ports
-----

===================  ====  ======  ==========  ====================================================
port                 dir   width   clock       meaning
===================  ====  ======  ==========  ====================================================
``clk``              in    1       .           core clock, 100 MHz (20 MHz in scan shift)
``rst_n``            in    1       async       core reset, active low
``ring_clk``         in    1       .           ring clock, 20 MHz
``ring_rst_n``       in    1       async       ring reset, active low
``test_mode``        in    1       static      0 in operation, 1 in scan
``scan_en``          in    1       static      scan shift enable
``scan_in``          in    9       clk, ring   chain inputs, chain 8 in the ring domain
``scan_out``         out   9       clk, ring   chain outputs
``feq_valid``        in    1       clk         a beat is present
``feq_pair``         in    10      clk         pair index k of the beat
``feq_i0``           in    12      clk         I of tone 2k, signed
``feq_q0``           in    12      clk         Q of tone 2k, signed
``feq_i1``           in    12      clk         I of tone 2k+1, signed
``feq_q1``           in    12      clk         Q of tone 2k+1, signed
``feq_sym_start``    in    1       clk         first beat of a symbol
``feq_swap``         in    1       clk         with ``feq_sym_start``: the symbol uses the other table copy
``pt_in_valid``      in    1       clk         pass-through valid from the upstream encoder
``pt_in_data``       in    128     clk         pass-through data
``pt_out_valid``     out   1       clk         pass-through valid to the upstream mapper
``pt_out_data``      out   128     clk         pass-through data
``ldpc_valid``       out   1       clk         an LDPC word is offered
``ldpc_data``        out   64      clk         ``[59:0]`` 12 LLRs of 5 bits, ``[63:60]`` valid LLR count
``ldpc_first``       out   1       clk         first word of a codeword
``ldpc_last``        out   1       clk         last word of a codeword
``ldpc_ready``       in    1       clk         the decoder takes the word
``ring_in_valid``    in    1       ring_clk    the incoming slot is occupied
``ring_in_data``     in    40      ring_clk    incoming slot
``ring_out_valid``   out   1       ring_clk    the outgoing slot is occupied
``ring_out_data``    out   40      ring_clk    outgoing slot
===================  ====  ======  ==========  ====================================================

``feq_swap`` and ``feq_pair`` are read only with ``feq_valid``, and ``feq_swap`` only on a beat with
``feq_sym_start``. In operation ``scan_out`` shows the last register of each scan chain and carries no meaning, so
it can be unknown after reset.

LDPC port
~~~~~~~~~

The LDPC port is valid/ready. A word is transferred at each rising edge of ``clk`` at which
``ldpc_valid`` and ``ldpc_ready`` are both high. While ``ldpc_valid`` is high and ``ldpc_ready``
low, the word holds. ``ldpc_valid`` falls without a transfer only when the datapath is disabled by
CTRL.ENABLE or the core is reset. ``ldpc_data``, ``ldpc_first`` and ``ldpc_last`` are 0 whenever
``ldpc_valid`` is low. A codeword of N positions is ceil(N/12) words. Its last word carries N mod 12
LLRs (12 if N is a multiple of 12), and the unused LLR fields are 0.

Pass-through
~~~~~~~~~~~~

``pt_out_valid`` and ``pt_out_data`` in cycle c+2 equal ``pt_in_valid`` and ``pt_in_data`` in cycle
c. While ``pt_out_valid`` is low, ``pt_out_data`` holds the last word that went through with valid
high. During a core reset and for two cycles after it ``pt_out_valid`` is 0 and the inputs are not
taken.

Control ring
------------

The ring is slotted, one 40-bit slot per ``ring_clk`` cycle, with no backpressure. A slot in which
``ring_in_valid`` is low is empty. The node number of this block is 1.

====================  ==================================================================
bits                  field
====================  ==================================================================
``[39]``              0 for a request, 1 for a response
``[38:35]``           node: the addressee of a request, the sender of a response
``[34]``              sequence bit, copied from the request into its response
``[33]``              1 for a write
``[32]``              error (responses only, 0 in requests)
``[31:16]``           address
``[15:0]``            write data, or read data in a response
====================  ==================================================================

Every slot passes from ``ring_in_`` to ``ring_out_`` in one ``ring_clk`` cycle: a slot sampled at
an edge is on the outputs after that edge. Slots that are responses, or requests to another node,
pass unchanged. A request to node 1 is taken off the ring as follows.

* If the node is idle and the core is out of reset, the request is taken and its slot goes on
  empty. The request executes in the core domain. Its response goes out in the first empty slot
  that arrives once it is ready.
* If the node is busy, or it sees the core in reset (from the second ring edge after the reset is
  sampled, Response timing), the request is answered at once in its own slot with an error
  response. The node is busy from the ring edge that takes a request up to the ring
  edge that sends its response, and it takes a request again from the ring edge after that.

A response carries the node number 1, the request's sequence bit, write flag and address, the error
bit, and the read data (for a write, the write data; for an error, 0). ``ring_out_data`` is 0 while
``ring_out_valid`` is low. During a ring reset, and in the two ring cycles after ``ring_rst_n``
rises, ``ring_out_valid`` is low and arriving slots are lost.

A request gets an error response when:

* the node is busy or the core is in reset when it arrives;
* the core is reset while it is executed;
* its address is not in the map, or it writes a read-only register;
* it writes a copy in use, or CW_LEN or CW_SHORT, while the datapath is enabled.

A refused write changes nothing.

Address map
~~~~~~~~~~~

===================  ==========================================================================
address              space
===================  ==========================================================================
``0x0000-0x00FF``    registers (below); unused addresses in this range give an error
``0x4000-0x4FFF``    ``tab_bs`` entries: bit 11 the copy, bits 10 to 0 the tone index
``0x8000-0x8FFF``    ``tab_to`` entries: bit 11 the copy, bits 10 to 0 the position
other                error, answered with the timing of a register access
===================  ==========================================================================

A ``tab_bs`` entry is ``{bits[3:0], exp[3:0], mant[7:0]}``. A ``tab_to`` entry holds the tone index
in bits 10 to 0, and bits 15 to 11 are stored and read back but not used. Table contents are not
reset.

Registers
~~~~~~~~~

Registers are 16 bits. Unused bits read 0 and are ignored on write. Every register is reset by the
core reset.

=========  ==========  ======  =======  ===================================================================
address    name        access  reset    fields
=========  ==========  ======  =======  ===================================================================
``0x00``   CTRL        rw      0        [0] ENABLE, [1] START_COPY (``wcopy`` while disabled and in the
                                        first enabled cycle, so one write can set both)
``0x01``   STATUS      rw1c    0        [0] OVERRUN, [1] SHORT, [2] STRAY, [3] FILL_LOST (sticky, write 1 to
                                        clear); [8] ``wcopy``, [9] copy of the last ``tab_to`` position
                                        issued (0 after reset and while disabled), [10] reader busy (the
                                        reader queue holds an entry, and issued items do not count),
                                        [11] bank 0 busy, [12] bank 1 busy (read-only)
``0x02``   DROP_COUNT  rw      0        [15:0] dropped symbols, saturating at 0xFFFF, any write clears it
``0x04``   NTONES0     rw      0        [10:0] loaded tones of copy 0
``0x05``   NTONES1     rw      0        [10:0] loaded tones of copy 1
``0x06``   NBITS0      rw      0        [14:0] soft bits per symbol of copy 0, the fill length
``0x07``   NBITS1      rw      0        [14:0] soft bits per symbol of copy 1
``0x08``   CW_LEN      rw      0        [12:0] received LLRs per codeword, 1 or more
``0x09``   CW_SHORT    rw      0        [12:0] neutral LLRs per codeword
``0x0F``   ID          ro      0xB5D1   block identifier
=========  ==========  ======  =======  ===================================================================

NTONES and NBITS of a copy describe that copy's tables, and the host keeps them consistent (NBITS
equals the sum of the bit counts of the tones listed in ``tab_to``). CW_LEN must be set to 1 or more
before the datapath is enabled. A read of STATUS returns the sticky bits as they are when the read
executes. A sticky bit that is set in the same cycle as a write of 1 clears it stays set, and a drop in the
same cycle as a write to DROP_COUNT leaves it at the number of drops of that cycle (1, or 2 for a
start beat that drops the open symbol and itself).

Requests that meet
------------------

The outcome wherever two requests can meet on one address or resource is as follows.

=============================================  ==============================================================
case                                           outcome
=============================================  ==============================================================
ring and demapper on ``tab_bs``                the demapper has the macro, the ring access takes the next
                                               cycle without a table read, so reads and writes wait and are
                                               never lost
ring and reader on ``tab_to``                  the reader has the macro, the ring access takes the next cycle
                                               in which no position is issued
ring write to a copy in use, or to a copy      refused with an error and nothing written, when the copy is in
that becomes in use while the write waits      use in the cycle that ends with the write's edge (c+4 for a
                                               register, the grant cycle g for a table entry)
ring write to the shadow copy                  taken, and used from the next symbol that swaps to that copy
swap on consecutive symbols                    each symbol is demapped and read with its own copy, since each
                                               bank keeps the copy it was written with; both copies are then
                                               in use and refused
a swap on a dropped symbol                     takes effect for the writer, the symbol's fill uses the new
                                               copy's NBITS
a second request while one is executing        answered at once with an error in its own slot
a request during either reset                  core reset: error response in its own slot from ring edge
                                               j+2 on, and one error response in the first empty slot
                                               from j+3 on for a request taken at j or j+1 (Response
                                               timing); ring reset: the slot is lost
a core reset while a request executes          the request gets an error response, unless the ring half
                                               has captured the response and sees the reset too late to
                                               change it (Response timing)
a ring reset while a request executes          a request whose register or table access has not been made
                                               when the core half sees the ring reset is cancelled and
                                               changes nothing, an access already made stands, and no
                                               response is sent either way (Response timing)
two sticky status events in one cycle          both bits are set
status event and write-1-to-clear in a cycle   the bit stays set
=============================================  ==============================================================

Response timing
~~~~~~~~~~~~~~~

A taken request crosses to the core and back through the handshake of the specification
(Ring-to-core crossing), whose steps fall on fixed edges. Let r be the ring edge that takes the
request, c the first ``clk`` edge after r, and f the first ring edge after ``ack`` rises.

===================  ==========================================================================
step                 edge
===================  ==========================================================================
core half acts       from ``clk`` edge c+4 (``req`` through two synchronizer stages at c and c+1,
                     request captured at c+2, then the two-cycle wait)
register access      made in cycle c+4: a read returns the register's value of cycle c+4, a write
                     takes effect at ``clk`` edge c+5, and ``ack`` rises at c+6
table access         granted in the first cycle g from cycle c+4 on in which its macro is free, a
                     write takes effect at ``clk`` edge g+1, and ``ack`` rises at g+4
response ready       at ring edge f+6 (``ack`` through two synchronizer stages at f and f+1,
                     response captured at f+2, then the three-edge wait)
response sent        in the outgoing slot of the first ring edge from f+6 on whose incoming slot
                     is empty
===================  ==========================================================================

``tab_bs`` is free in a cycle in which the writer handles no beat, that is without a beat in the
input register or with the datapath disabled. ``tab_to`` is free in a cycle into which the reader
issued no position at its edge (a fill item does not hold it). A table access therefore waits as
long as beats arrive back to back or the reader issues positions without a gap, which can be a
whole symbol.

``ack`` of a register access rises 60 to 70 ns after r, between two ring edges, so an idle node
answers a register access at ring edge r+8 whatever the phase of the two clocks, or in the first
empty slot after it. For example, a read of ID sampled at ring edge 12 is answered in the outgoing
slot of ring edge 20 if the incoming slot of edge 20 is empty. A table access that finds its
macro free at once answers at r+8 as well, and one ring edge later for about every five ``clk``
cycles that it waits.

The ring half sees a core reset through its synchronizer. Let j be the first ring edge that
samples ``rst_n`` low. A request to node 1 in the incoming slot of ring edge j+2 or later is
answered in its own slot with an error, and one sampled at j or j+1 is still taken if the node is
idle, because the ring half reads the reset only through its synchronizer. A taken request whose
response has not been captured (``req`` still high) ends at ring edge
j+2, and its error response goes out in the first empty slot from ring edge j+3 on. Once the
response is captured, a core reset that the ring half sees before the ring edge E that sends the
response turns it into an error, and a later one leaves it as captured: the response is an error
if j is E-3 or earlier, and as captured if j is E-2 or later. Such a late response is true, since
the write had been made before the reset cleared the registers, and a read carries the value from
before the reset.

The core half sees a ring reset through its synchronizer. Let i be the first ``clk`` edge that
samples ``ring_rst_n`` low. From cycle i+1 on (cycle n starts at ``clk`` edge n) the core half
makes no register or table access, and its handshake is cleared at ``clk`` edge i+2. An access
made in cycle i or earlier stands, since the core half reads the ring reset only through its
synchronizer, so that every access is either made or not at a ``clk`` edge. So a register access is cancelled if i is c+3 or earlier and
stands if i is c+4 or later, and a table access granted in cycle g stands if g is i or earlier and
is cancelled otherwise. No response is sent either way, since the ring half is in reset.

The edges above assume that each synchronizer passes its input at the first edge that samples
it, as in simulation. In silicon a synchronizer can take one edge more, which moves a response
by a ring cycle, or by two for a table access, and moves the edges at which a reset is seen by one
edge. The testbench checks every response at the ring edge that this timing gives.
