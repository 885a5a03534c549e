Goldeneye-PWE interface
=======================

This document gives what is seen at the ports and registers of ``goldeneye_pwe``. The design behind
them is described in Goldeneye-PWE specification. A rising edge of ``clk`` is called a ``clk`` edge, and
one of ``pclk`` a ``pclk`` edge.

Clocks, resets and test
-----------------------

=============  =====  ===  ===================================================================
Port           Width  Dir  Description
=============  =====  ===  ===================================================================
``clk``        1      in   main clock, 1.40625 GHz (711.1 ps), for every stream port
``rst_n``      1      in   reset of the ``clk`` domain, active low, asynchronous to ``clk``
``pclk``       1      in   APB clock, 100 MHz (10 ns), asynchronous to ``clk``, may stop between
                           accesses
``presetn``    1      in   reset of the ``pclk`` domain, active low, asynchronous to ``pclk``
``scan_en``    1      in   scan shift enable, also opens each clock gate, 0 in functional mode
``test_mode``  1      in   bypasses both reset synchronizers, 0 in functional mode
``scan_in``    16     in   scan chain inputs, bit 15 in ``pclk`` and bits 0 to 14 in ``clk``
``scan_out``   16     out  scan chain outputs, clocked as ``scan_in``, low in the RTL
=============  =====  ===  ===================================================================

Each reset is synchronized in its own domain by three flops for assertion and release, and a reset port
may change at any time. ``rst_n`` must stay low for at least two cycles of ``clk``, and ``presetn`` for at
least three cycles of ``pclk``. In ``test_mode`` the synchronizers are bypassed and the reset ports drive
their domains directly.

Stream ports
------------

Each stream port is an AXI4-Stream interface of 32 bytes with these signals, named
``<prefix>tdata`` and so on.

==========  ======  =========================================
Signal      Width   Meaning
==========  ======  =========================================
``tdata``   256     data, byte *i* in ``tdata[8i+7:8i]``
``tkeep``   32      byte enables, bit *i* for byte *i*
``tlast``   1       last beat of a frame
``tuser``   varies  frame markers and per-frame fields, below
``tvalid``  1       beat valid, from the sender
``tready``  1       beat accepted, from the receiver
==========  ======  =========================================

==============  ===  ===========  ===============================================
Prefix          Dir  tuser width  Budget outside the block, of the 711.1-ps cycle
==============  ===  ===========  ===============================================
``acc_in_``     in   20           285 ps
``net_in_``     in   2            320 ps
``net_out_``    out  2            320 ps
``tm_in_``      in   26           355 ps
``tm_ac_out_``  out  42           355 ps
``tm_pw_out_``  out  42           355 ps
==============  ===  ===========  ===============================================

Each stream signal is timed to the ``clk`` edge. The budget is the part of the cycle that the logic
outside the block takes, measured from the mean clock arrival at the block's port registers. An input
may arrive up to that budget after the edge and must hold until the edge itself (minimum delay 0). An
output is valid that budget before the next edge. Each input goes straight to a register of its skid
buffer, and each output signal, each input ``tready`` included, comes straight from a register.

Stream rules
------------

A transfer takes place at a ``clk`` edge where ``tvalid`` and ``tready`` are both 1. The sender holds a
beat stable until it is accepted and may not withdraw ``tvalid``. The block's outputs follow the same
rule. The other signals of an output are defined only while its ``tvalid`` is 1, and after a reset they
may be unknown until the first frame.

Byte 0 of a frame is ``tdata[7:0]`` of its first beat, and the bytes follow in order of the lanes and
then of the beats. ``tkeep`` is all ones on each beat but the last. On the last beat it is contiguous
from bit 0, so a last beat of *k* bytes has ``tkeep`` = 2\ :sup:`k` - 1. Frames carry no preamble and
no FCS on any port, because the MACs outside the block handle the FCS.

``tuser[0]`` is 1 on the first beat of each frame and 0 on the others. ``tuser[1]`` marks an errored
frame and is meaningful on the last beat only, on inputs and outputs alike. The fields above bit 1 are
read on the first beat of an input. Each output repeats them on all beats of a frame.

================  =======  =========================================
Port              Bits     Field (first beat)
================  =======  =========================================
``acc_in_tuser``  [11:2]   access circuit on which the frame arrived
                  [19:12]  VPLS instance of that access circuit
``tm_in_tuser``   [11:2]   pseudowire to send the frame on
                  [25:12]  frame length in bytes
================  =======  =========================================

Both traffic-manager outputs carry the forwarding descriptor in ``tuser[41:2]``. A port number written
{is_pw, number} is 11 bits, with bit 10 set for a pseudowire and clear for an access circuit.

=======  =============  ==================================================================
Bits     Field          Value
=======  =============  ==================================================================
[2]      flood          1 for a flood through the traffic manager, 0 for known unicast
[13:3]   destination    the unicast destination {is_pw, number}; on a flood the instance's
                        fixed destination when it is point to point, else the destination
                        lookup's entry on a hit (short frames too) or 0, to be ignored
[21:14]  instance       VPLS instance of the frame
[29:22]  flood list     flood list of the instance, on each frame
[30]     split horizon  1 on each frame of ``tm_pw_out``, 0 on each frame of ``tm_ac_out``
[41:31]  source         {is_pw, number} of arrival: {0, access circuit} or {1, pseudowire}
=======  =============  ==================================================================

What each output carries
~~~~~~~~~~~~~~~~~~~~~~~~

``tm_ac_out`` carries every forwarded ``acc_in`` frame, unchanged, in the order of arrival.
``tm_pw_out`` carries the customer frame of every forwarded pseudowire frame, with byte 0 the inner
destination MAC address, in sequence order for each pseudowire. ``net_out`` carries every ``tm_in``
frame that is sent, with its outer header, labels and control word, in the order of arrival. The two
traffic-manager outputs are independent, and frames of one instance on the two sides have no order
between them.

An input frame marked errored leaves with ``tuser[1]`` set on its last beat where it passes through the
block. It is dropped and counted instead where it is held whole, which is a frame buffered or held for
reordering and a ``tm_in`` frame of one beat. An errored pseudowire frame that closely follows buffered
frames may take either way, and both outcomes are correct. The source address of an errored frame is
never learned, and the error does not change the forwarding decision.

Frame filter and input discard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each input has a frame filter behind its skid buffer. A beat with ``tuser[0]`` = 1 always starts a new
frame. The filter decides each frame on its first beat.
With ``forward_enable`` at 1 it passes the whole frame, and at 0 it drops each beat up to and including
``tlast`` and counts the frame once (``EV_ACC_DISABLED_DROP``, ``EV_NET_DISABLED_DROP``,
``EV_TM_DISABLED_DROP``). A frame already started keeps its decision. Each frame whose first beat is
offered after the ``apb_pready`` of a ``CTRL`` write sees the new value. A first beat that waits at the
filter because its unit is not ready keeps the decision it was first offered with.

After ``rst_n``, and after every ``tlast``, each filter discards beats until one with ``tuser[0]`` = 1,
which starts the next frame. Discarded beats are accepted at full rate and are not counted, and so are
the beats of a frame dropped with ``forward_enable`` at 0, which counts once as a frame. A source that
was not reset can therefore continue in mid-frame without harm. A frame that a source leaves without
``tlast`` has already been passed beat by beat, so sources must end their frames, and only the block's
own reset makes it skip the rest of a frame.

Flow control
~~~~~~~~~~~~

Each input ``tready`` comes from a register of its own beside the skid buffer. It equals the skid
buffer's ready while ``rst_sync_n`` is high and is 0 while ``rst_sync_n`` is low. The input skid buffers
are held empty, with ``tready`` at 0, through the reset and the MAC table's sweep. A source that holds
``tvalid`` high moves one beat a cycle. When the path behind an input stalls, the input takes at most two
more beats, and ``tready`` is low from the edge after its skid buffer fills. It rises one cycle after the
skid buffer frees.

``net_in_tready`` also falls for the network receive path's own reasons, given under Network receive.
An output whose ``tready`` is held low stalls its own path back to that path's input. ``tm_ac_out`` and
``tm_pw_out`` share the resolver and the MAC table, and a long stall of one can slow the other.

Network receive
---------------

Parsing
~~~~~~~

Byte offsets count from byte 0 of the ``net_in`` frame, the outer destination MAC address. The checks
run in this order.

1. The EtherType is at byte 12. If it is 0x8100, one VLAN tag follows and the EtherType is at byte 16. A
   second 0x8100, or any EtherType other than those below, is a header drop.
2. With EtherType 0x8847 the MPLS stack starts right after the EtherType, at byte 14 or 18.
3. With EtherType 0x0800 the IPv4 header starts at *e* (14 or 18). Byte *e* must be 0x45, MF and the
   fragment offset must be 0, the protocol (byte *e* + 9) must be 17 and the UDP destination port (bytes
   *e* + 22 and *e* + 23) must be 6635. The MPLS stack then starts at *e* + 28. Checksums, the IPv4
   total length and the UDP length are not checked.
4. The first label of at most three with S = 1 is the bottom label, and only it is used. If none of the
   first three has S = 1, the frame is a header drop. TC and TTL are ignored.
5. The header length *H* is the end of the bottom label, plus 4 when the receive context has
   control_word = 1 (18 to 62 bytes). The frame must have at least *H* + 14 bytes, or it is a header
   drop.
6. The pseudowire is the bottom label minus ``LABEL_BASE``, in 20 bits. A result above 1,023 is a label
   drop.
7. A receive context with valid = 0 is a label drop.
8. With control_word = 1 the 4 bytes after the bottom label are the control word. A first nibble other
   than 0 is a control-word drop. The sequence number is bytes 2 and 3 of the control word, big-endian,
   and the flags, fragment and length fields are ignored. With control_word = 0 the sequence number is 0.

The length rule is checked twice, after rule 4 with *H* taken without the control word and after rule 7
with it, and the first failure decides the event. Exactly one of ``EV_DECAP_FRAME``,
``EV_DECAP_HEADER_DROP`` (rules 1 to 5), ``EV_DECAP_LABEL_DROP`` (rules 6 and 7) and
``EV_DECAP_CW_DROP`` (rule 8) is counted for each frame. A passed frame loses its *H* header bytes and
keeps the error bit of its last beat. Errored frames are parsed and passed like clean ones.

Receive context (table 0)
~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ============  ===============================================================
Bits   Field         Meaning
=====  ============  ===============================================================
15:0   expected      next expected sequence number, 1 to 65535 (0 acts as 65535)
18:16  stale run     clean stale frames seen in a row, 0 to 7
31:19  zero          written as 0, read as written
39:32  instance      VPLS instance of the pseudowire's frames
40     learn         the MAC table may learn source addresses from this pseudowire
41     sequencing    sequence checking and reordering enabled. Frames buffered when
                     sequencing is switched off stay until the gap timer, the nearly-full
                     rule or a sequence command releases them in order, and later frames
                     pass at once.
42     control_word  a 4-byte control word follows the bottom label
62:43  zero          written as 0
63     valid         the pseudowire is configured, and frames of one that is not are
                     label drops
=====  ============  ===============================================================

Bits 63:32 are the configuration fields and bits 31:0 the sequence field. While the pseudowire holds a
reorder context, a read shows the context's live expected number and stale run in bits 31:0. A sequence
command on a pseudowire that holds a context first flushes it in order, as a resynchronization does,
and then writes the field. A frame classed before the command keeps its class, and a clean stale one
counts at its last beat in the run that the command wrote. A flush ends when its last release is
decided, before its frames have left. The command's ``TABLE_CMD`` write completes when the flush has
started, and a sequence command for a pseudowire that is already being flushed waits. The owner answers
a table 0 request 5 to 8 cycles after it sees it, and later while traffic or a flush holds the context
pipeline. The context memories are not cleared by reset and are undefined after power-up. Software sets
up a pseudowire with a configuration write and then a sequence command, normally with expected = 1 and
stale run = 0.

Reordering
~~~~~~~~~~

The classes of a sequenced frame and the rules that follow from them are given in Goldeneye-PWE
specification, section Sequence numbers and reordering. Each frame passed by the decap is counted once
more by the reorder unit, with the events listed under Counters, and a held frame is counted only at its
end. A buffered frame dropped at release is also counted by ``EV_REORDER_ERROR_DROP``, and the eighth
stale frame also by ``EV_REORDER_RESYNC``.

Rate and latency
~~~~~~~~~~~~~~~~

In-order frames of 82 bytes (inner frames of 60 bytes with a control word) are taken at about 5.2 cycles
a frame, 222 Gb/s counted with 20 bytes of preamble and gap. Frames of one beat back to back are taken at
about 2.6 cycles a frame, and a frame of n beats at n + 4 cycles or fewer. ``net_in_tready`` also falls
in these cases.

* The buffer's writer meets a bank read twice while its wait buffer is full.
* A frame whose outcome depends on its last beat is received, which is a stale or held frame, or a frame
  passed or buffered while the stale run is not 0. The next decision waits for that last beat.
* A frame that needs the buffer waits for 64 free chunks.
* A frame of a pseudowire that is being flushed waits for the flush to end.
* The reorder output is busy with released frames or held by the resolver.

A frame passed at once leaves the reorder unit 13 to 14 cycles after its first beat enters the decap.

Network transmit
----------------

The encap is cut-through. It sends the frames of ``tm_in`` in their order, prepends the outer header of
each frame's pseudowire, and never changes a frame byte. The header is the first *L* bytes of a
template, then the pseudowire label and, when enabled, the control word. Each output byte follows from
the transmit context, the template, the frame length *F* in ``tm_in_tuser[25:12]`` and the frame's own
bytes.

Transmit context (table 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ========  ==========================================================================
Bits   Field     Meaning
=====  ========  ==========================================================================
63     valid     0 drops each frame of the pseudowire
62     cw        a control word follows the pseudowire label
61     seq       sequencing, only with cw = 1
60     udp       0 for MPLS over Ethernet, 1 for MPLS in UDP over IPv4
59     vlan      the IPv4 header starts at template byte *o* = 18 (1) or *o* = 14 (0), with
                 udp = 1 only
58:55  words     *m*, the template length is *L* = 14 + 4 x min(*m*, 8) bytes (14 to 46)
54:52  tc        traffic class of the pseudowire label
51:32  label     pseudowire label
31:24  template  template index
23:16  ttl       TTL of the pseudowire label
15:0   sequence  last sequence number sent, 0 when none has been sent
=====  ========  ==========================================================================

Bits 63:16 are the configuration fields and bits 15:0 the sequence field. A read returns the newest
value, including each update by a frame accepted before the request was taken. The context memories
are not cleared by reset and are undefined after power-up, so software must write the context of every
pseudowire before a frame names it.

Header template (table 2)
~~~~~~~~~~~~~~~~~~~~~~~~~

Template byte 16\ *w* + *j* is bits 8\ *j* + 7 to 8\ *j* of word *w* (*w* = 0 to 2), so byte 0 is the
first byte on the wire. The template holds the outer Ethernet header with any VLAN tags, followed by any
tunnel labels (MPLS kind) or by the IPv4 and UDP headers (UDP kind). Its length *L* must therefore be 14
plus a whole number of 4-byte words. Software must write the tunnel labels with S = 0 and the EtherType
(0x8847 or 0x0800). In the UDP kind the IPv4 header is the 20 bytes from *o* and the UDP header the 8
bytes from *o* + 20, so normally *L* = *o* + 28 (42 without and 46 with a VLAN tag).

Output frame
~~~~~~~~~~~~

With *B* the frame bytes as received (their count is set by the beats and ``tkeep``, not by *F*) and
*H* = *L* + 4 + 4 x cw the header length (18 to 54), output byte *p* is as follows.

==================  ======================================================================
*p*                 Byte
==================  ======================================================================
0 to *L* - 1        template byte *p*, with the fields of the UDP kind below replaced
*L* to *L* + 3      label[19:12], label[11:4], {label[3:0], tc[2:0], 1}, ttl
*L* + 4 to *L* + 7  0x00, {2'b00, n[5:0]}, sequence[15:8], sequence[7:0], with cw = 1 only
*H* onward          *B*, unchanged
==================  ======================================================================

The control word has its flags and fragment bits at 0. Its length *n* is *F* when *F* is below 64 and 0
otherwise. Its sequence number is 0 when seq = 0.

With udp = 1 these template bytes are replaced, each only where its position is below *L*. A position at
*L* or above keeps the label, control word or frame byte.

==================  ====================  ==================================
Position            Field                 Value
==================  ====================  ==================================
*o* + 2, *o* + 3    IPv4 total length     *T* = *L* - *o* + 4 + 4 x cw + *F*
*o* + 10, *o* + 11  IPv4 header checksum  as below
*o* + 22, *o* + 23  UDP destination port  6635 (0x19, 0xEB)
*o* + 24, *o* + 25  UDP length            *T* - 20
*o* + 26, *o* + 27  UDP checksum          0
==================  ====================  ==================================

Fields are big-endian and wrap at 16 bits. All other template bytes are copied unchanged, the UDP source
port and the IPv4 identification, flags, TTL, protocol and addresses included. The checksum is the one's
complement of the one's complement sum of the ten 16-bit words {byte *o* + 2\ *k*, byte *o* + 2\ *k* + 1}
(*k* = 0 to 9) of the template, with word 1 replaced by *T* and word 5 by 0.

The output frame has *H* bytes more than the input and can take two beats more. Its error bit
is the input's, on the last beat.

Sequence numbers
~~~~~~~~~~~~~~~~

The successor of *x* is *x* + 1, except that the successor of 65535 is 1, so a sequencing pseudowire never
sends 0. Each accepted frame whose context has valid, cw and seq at 1 is sent with the successor of the
sequence field, which is written back. Frames with cw or seq at 0 leave the field alone. Numbers follow
the order of acceptance at ``tm_in``, whatever the interleaving of pseudowires, and a dropped frame takes
no number. A sequence command with value *S* makes the next sequenced frame accepted after it carry the
successor of *S*, so writing 0 restarts the pseudowire at 1.

Drops
~~~~~

==================================  ==========================================  =========================
Case                                Outcome                                     Event
==================================  ==========================================  =========================
frame sent                          all its beats reach ``net_out``             ``EV_ENCAP_FRAME``
one-beat frame with the error bit   dropped whole, no context read, no number   ``EV_ENCAP_ERROR_DROP``
errored frame of two or more beats  sent with ``net_out_tuser[1]`` on its last  ``EV_ENCAP_FRAME``
                                    beat, takes a number
context with valid = 0              dropped whole, no number                    ``EV_ENCAP_CONTEXT_DROP``
==================================  ==========================================  =========================

Rate and latency
~~~~~~~~~~~~~~~~

``net_out_tvalid`` rises 9 cycles after the edge at which ``tm_in`` takes the first beat of a frame when
the encap is idle. The encap sends one beat a cycle within a frame and idles at most two cycles between
frames, besides the stalls below.
The encap takes no beat in the cycle after every first beat, in a cycle in which an APB context
operation takes its context pipeline, while its 5-beat buffer is full and while three frames wait for
their template read. Each of these stalls reaches ``tm_in_tready`` through the skid buffer, one cycle
later. A template is read at most once every three cycles, so frames whose output is shorter
than three beats (frames under about 46 bytes) go at a lower frame rate. Streams of equal frames of 60
to 300 bytes, with headers of 18, 30, 34, 46 and 54 bytes, were carried at 210 Gb/s or more in
simulation, counted as line rate with 20 bytes of preamble and gap a frame. The lowest was 65-byte frames
with a 34-byte header.

Forwarding
----------

Both receive paths make two MAC lookups a frame, the destination first and then the source. The
destination MAC is bytes 0 to 5 of the frame and the source MAC bytes 6 to 11. A MAC is taken as a
48-bit number in wire order, with byte 0 in bits 47:40, and its group bit is bit 40. The lookup key is 56
bits, with the instance in bits 55:48 and the MAC in bits 47:0. The access side takes the instance from
``acc_in_tuser``, and the network side from the receive context of the pseudowire.

A frame whose first beat has ``tkeep[11]`` = 0 is short. Its lookups run, but their results are ignored,
so it is flooded (unless the instance is point to point) and never learned from.

The decision is taken in this order, with S the source {is_pw, number} of the frame, I its instance
entry and F the flood-member word of I's flood list.

1. If I is not valid, the frame is dropped.
2. If I is point to point, the destination D is I's access-side destination for a frame from an access
   circuit and its network-side destination for a frame from a pseudowire, as unicast.
3. Otherwise a short frame, a destination MAC with its group bit set, or a destination lookup that
   misses is flooded. A hit gives D from the entry, static or not, as unicast.
4. A unicast frame with D equal to S in all 11 bits is dropped, because its destination sits behind the
   port it came from.
5. A unicast frame from a pseudowire with D a pseudowire becomes a flood (split horizon).
6. A flood from a pseudowire with F[31:0] = 0, or a flood from an access circuit with F = 0, is dropped,
   because it would reach no one.

A dropped frame leaves nothing at the outputs, and each beat of it is accepted. Drops by these rules
are not counted. Each forwarded frame is counted once by ``EV_RESOLVER_UNICAST`` or
``EV_RESOLVER_FLOOD``.

Without contention ``tm_ac_out_tvalid`` rises 11 cycles after the edge at which ``acc_in`` took the
first beat, and the earliest ``tm_ac_out`` transfer is at the twelfth edge. Contention with the other
stream adds up to 2 cycles. Each receive path holds up to 12 beats and 4 frames between its input and
its output. The lookup slots serve one frame every 2 cycles in all, so with 64-byte frames back to back
on both inputs each side gets one frame every 4 cycles, about 236 Gb/s of line rate. At 200 Gb/s a side
a 64-byte frame arrives every 4.73 cycles, the slots are 85% used and no input stalls. Frames of 1,518
bytes pass at one beat a cycle.

Learning and ageing
-------------------

A frame gives a learn candidate when ``learn_enable`` is 1, its instance is valid, allows learning and is
not point to point, its pseudowire allows learning (frames from access circuits always do), the frame is
not short and its source MAC has the group bit clear. A candidate is made when the source lookup misses,
or hits an entry that is not static and whose destination differs from S or whose age is not 0. A hit on
a static entry, or on an entry of age 0 with the same destination, makes none.

A candidate {key, S} waits in a holding register of its path until the frame's last beat has entered the
resolver, and is discarded without an event if that beat is errored. The two holding registers then push
into a learn queue of 4 entries, one at a time. A push equal to a pending entry is discarded without an
event, even into a full queue, and any other push into a full queue is dropped and counted
(``EV_LEARN_QUEUE_DROP``). Queued entries are not affected by a later change of ``learn_enable`` or of
the instance entry.

A learn reads its set by key in a free lookup slot and then writes as this table gives.

=====================================  =============================================================  ========================
Read result                            Write                                                          Event
=====================================  =============================================================  ========================
hit, static                            none                                                           none
hit, same destination, age 0           none                                                           none
hit, same destination, age not 0       the same entry with age 0, reserved bits kept (refresh)        none
hit, other destination                 that way: key, S, age 0, valid, not static ``EV_LEARN_WRITE``
                                       (move)
miss, a way invalid                    the lowest invalid way                                         ``EV_LEARN_WRITE``
miss, four valid ways, not all static  the way that is not static with the                            ``EV_LEARN_WRITE``
                                       highest age, the lowest way on a tie
miss, four static ways                 none                                                           ``EV_LEARN_STATIC_DROP``
=====================================  =============================================================  ========================

A learn or a move writes the reserved bits and the static bit 0.

With ``AGE_PERIOD`` = *P* above 0, an ageing step is due every *P* cycles. A step that is due but not yet
served is not counted twice, and ageing slows down under load. A step handles one entry, at the index
given by a 13-bit pointer that starts at 0 after reset, runs through the rows of way 0 first, and wraps
after 8,191. An entry that is invalid or static is left alone. A valid entry with age below 3 is written
back with its age plus 1, and one with age 3 is written with valid at 0 and its other bits kept
(``EV_AGE_OUT``). An entry that is not refreshed is therefore removed between 3 x 8,192 x *P* and
4 x 8,192 x *P* cycles after it was last written, when the slots are free. The longest setting gives
about 1.1 to 1.5 s. *P* = 0 stops ageing.

APB slave
---------

===============  =====  ===  ===========================================================
Port             Width  Dir  Description
===============  =====  ===  ===========================================================
``apb_paddr``    16     in   byte address
``apb_psel``     1      in   select
``apb_penable``  1      in   access phase
``apb_pwrite``   1      in   1 for a write
``apb_pwdata``   32     in   write data
``apb_prdata``   32     out  read data, valid with ``apb_pready`` on a read, 0 otherwise
``apb_pready``   1      out  ends the access phase
``apb_pslverr``  1      out  error response, 1 only in the ``apb_pready`` cycle
===============  =====  ===  ===========================================================

The slave is timed to the ``pclk`` edge with 4 ns of the 10-ns cycle outside the block in each direction.
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from registers. There is no ``PPROT`` and no
``PSTRB``, and each write writes a whole word.

The slave takes a transfer only at a ``pclk`` edge that samples its access phase, and a setup phase
alone starts nothing. ``apb_pready`` is set only in answer to a sampled access phase, so it is 1 only in
an access-phase cycle, or in the cycle after a master leaves the access that it answers, as at
``presetn``. It is 1 for one cycle a transfer.

Each access is handed to ``clk``. The setup phase is sampled at a ``pclk`` edge E0 and the access phase
at E1, where the slave raises its request with the address, direction and data held. The ``clk`` side
accepts the request at the third ``clk`` edge after E1, performs it at the fourth and then raises its
acknowledge, at most 2.9 ns after E1 and so before E2. The acknowledge passes two ``pclk`` flops (E2,
E3), ``apb_pready`` is set at E4 and is sampled by the master at E5.

An access that directly follows the previous one takes no longer. The previous request falls at its
E4, and its acknowledge reads low in ``pclk`` after the setup edge of the next access, which is
therefore handed over at its own E1.

============================================  =====================  ===========
Access                                        pclk cycles            Wait states
============================================  =====================  ===========
register access                               6                      4
``TABLE_CMD``                                 6 and the owner's      4 or more
                                              time, about one more
                                              per 14 ``clk`` cycles
refused while ``block_ready`` reads low       3                      1
============================================  =====================  ===========

The ``block_ready`` level of the ``clk`` side reaches ``pclk`` through two flops, 2 to 3 ``pclk`` cycles
late.

================================================================  ==============  ==========================================
Case                                                              Handed over     Response
================================================================  ==============  ==========================================
``block_ready`` reads low at the access phase or while waiting    no              ``apb_pslverr`` from the edge that samples
                                                                                  the access phase, no effect
``block_ready`` falls while the access is handed over             yes, abandoned  ``apb_pslverr`` at the edge after it reads
                                                                                  low, and the request is dropped
address not in the map (also not a multiple of 4, counter 25 up)  yes             normal timing, ``apb_pslverr``, no effect
``TABLE_CMD`` with table 6 or 7, or an index out of range         yes             normal timing, ``apb_pslverr``, no table
                                                                                  request, ``TABLE_DATA`` unchanged
write of a read-only register                                     yes             ignored without error
read of ``TABLE_CMD``                                             yes             0 without error
================================================================  ==============  ==========================================

Registers
---------

Each register is 32 bits wide and sits in ``clk``. Bits not listed read 0 and ignore writes. Every
register is reset by ``rst_n`` only and kept through ``presetn``. A write takes effect at the ``clk``
edge after the ``clk`` side accepts it, before ``apb_pready``.

================  ======================  ======  ==========  ====================================
Address           Name                    Access  Reset       Fields
================  ======================  ======  ==========  ====================================
0x0000            ``ID``                  RO      0x50574531  block identity
0x0004            ``CTRL``                RW      0x00000000  [0] forward_enable, [1] learn_enable
0x0008            ``LABEL_BASE``          RW      0x00000000  [19:0] label of pseudowire 0
0x000C            ``REORDER_TIMEOUT`` RW          0x00000100  [15:0] gap timeout in units of 64
                                                              ``clk`` cycles, 0 for never
0x0010            ``AGE_PERIOD``          RW      0x00000000  [15:0] ``clk`` cycles between two
                                                              ageing steps, 0 for no ageing
0x0020            ``TABLE_INDEX``         RW      0x00000000  [12:0] entry index
0x0024            ``TABLE_CMD``           WO      none        [2:0] table, [8] write (1) or read
                                                              (0), [9] sequence command
0x0030            ``TABLE_DATA0``         RW      0x00000000  entry bits 31:0
0x0034            ``TABLE_DATA1``         RW      0x00000000  entry bits 63:32
0x0038            ``TABLE_DATA2``         RW      0x00000000  entry bits 95:64
0x003C            ``TABLE_DATA3``         RW      0x00000000  entry bits 127:96
0x0100 + 4 x *i*  ``COUNTER`` *i*         RO      0x00000000  event counter *i*, *i* = 0 to 24
================  ======================  ======  ==========  ====================================

``forward_enable`` lets frames into the block, as described under Frame filter and input discard.
``learn_enable`` lets the MAC table learn from traffic. ``LABEL_BASE`` is subtracted from the pseudowire
label of every ``net_in`` frame.

Indirect table access
---------------------

The tables are read and written one entry at a time. To write an entry, software writes ``TABLE_INDEX``
and ``TABLE_DATA0`` to ``TABLE_DATA3`` and then ``TABLE_CMD`` with bit 8 set. To read one, it writes
``TABLE_INDEX`` and then ``TABLE_CMD`` with bit 8 clear, after which ``TABLE_DATA0`` to ``TABLE_DATA3``
hold the entry. A read command loads all four words, with 0 above the entry's width, and a write command
leaves them unchanged. The write of ``TABLE_CMD`` completes only when the table's owner has served the
operation. The next access sees its result. A write replaces the whole entry, except for the context
tables below.

=====  ================  =======================================  ====  =======================
Table  Name              Index (out of range ends in error)       Bits  Served
=====  ================  =======================================  ====  =======================
0      receive context   pseudowire, below 1,024                  64    context pipeline slot
1      transmit context  pseudowire, below 1,024                  64    context pipeline slot
2      header template   {template[7:0], word[1:0]}, word 0 to 2  128   free template cycle
3      MAC entry         {way[1:0], row[10:0]}, all valid         78    free lookup slot
4      instance          instance, below 256                      68    free cycle of the table
5      flood members     flood list, below 256                    64    free cycle of the table
=====  ================  =======================================  ====  =======================

An index out of range, such as 1,024 for a context, a template word of 3 or any bit of ``TABLE_INDEX``
above the table's own index, ends the ``TABLE_CMD`` write with ``apb_pslverr``. No request reaches the
table, and ``TABLE_DATA`` is unchanged.

Bit 9 of ``TABLE_CMD`` counts only on a write of table 0 or 1. Such a write with bit 9 clear replaces
only the configuration fields of the context and leaves its sequence field alone. With bit 9 set (the
sequence command) it writes only the sequence field.

MAC entry (table 3)
~~~~~~~~~~~~~~~~~~~

Way *w* of a row is held in two macros, bits 38:0 and bits 77:39.

=====  ===========  ===================================================================
Bits   Field        Meaning
=====  ===========  ===================================================================
0      valid        the entry can match
1      static       never aged, never moved or refreshed by learning
3:2    age          0 for fresh
14:4   destination  {is_pw, number}
21:15  reserved     stored as written by APB, written 0 by a learn or a move, no effect
77:22  key          77:70 instance, 69:22 MAC
=====  ===========  ===================================================================

An entry matches a key when it is valid and bits 77:22 equal the key. The reserved bits are not
compared. If software writes two valid matching ways, the lower way wins.

The row of a key *k* in way *w* is given by these functions, where ``rotl`` is a 56-bit left rotation::

   rotl(k, r) = {k[55-r:0], k[55:56-r]}, rotl(k, 0) = k
   fold(x)    = x[10:0] ^ x[21:11] ^ x[32:22] ^ x[43:33] ^ x[54:44] ^ {10'b0, x[55]}
   row_w(k)   = fold(rotl(k, R_w)), R_0 = 0, R_1 = 17, R_2 = 31, R_3 = 45

================  =====  =====  =====  =====
Key               Way 0  Way 1  Way 2  Way 3
================  =====  =====  =====  =====
0x00000000000001  0x001  0x040  0x200  0x002
0x80000000000000  0x001  0x020  0x100  0x001
0x05001b21000010  0x4c9  0x465  0x59e  0x4f9
0xff0123456789ab  0x72f  0x1bf  0x719  0x5d2
================  =====  =====  =====  =====

An entry placed in a row other than ``row_w`` of its key in its way is never found, so software must
place static entries by these functions.

Instance (table 4)
~~~~~~~~~~~~~~~~~~

=====  ========================  ===============================================================
Bits   Field                     Meaning
=====  ========================  ===============================================================
0      valid                     0 drops each frame of the instance
1      learn enable              the instance learns from traffic
2      point to point            each frame goes to a fixed destination, without learning
10:3   flood list                descriptor bits 29:22 and the flood-member index
33:11  reserved                  stored, no effect
44:34  access-side destination   {is_pw, number} for frames from access circuits, point to point
55:45  network-side destination  {is_pw, number} for frames from pseudowires, point to point
67:56  reserved                  stored, no effect
=====  ========================  ===============================================================

Flood members (table 5)
~~~~~~~~~~~~~~~~~~~~~~~

Word *i* is the traffic manager's member set of flood list *i*. Bits 31:0 name groups of access circuits
and bits 63:32 groups of pseudowires, as the traffic manager defines them. The block reads the word only
to drop a flood that would reach no one.

Counters
--------

Counter *i* counts the ``clk`` cycles in which event bit *i* is 1, which is one count an event. It
changes 2 ``clk`` edges after the event, is 32 bits wide, wraps from 0xFFFFFFFF to 0, is reset to 0 by
``rst_n`` only and is not cleared by a read. A read returns the value at the ``clk`` cycle in which the
access is performed, about 3 ``clk`` cycles after E1.

===  =========================  ==============================================================
*i*  Event                      Counted once for each
===  =========================  ==============================================================
0    ``EV_DECAP_FRAME``         ``net_in`` frame passed by the decap to the reorder unit
1    ``EV_DECAP_HEADER_DROP``   ``net_in`` frame dropped because its header does not parse
2    ``EV_DECAP_LABEL_DROP``    ``net_in`` frame dropped because its label is out of range
3    ``EV_DECAP_CW_DROP``       ``net_in`` frame dropped because of its control word
4    ``EV_REORDER_IN_ORDER``    frame passed at once in order, or not sequenced
5    ``EV_REORDER_BUFFERED``    frame buffered for reordering
6    ``EV_REORDER_STALE_DROP``  stale or duplicate frame dropped
7    ``EV_REORDER_RESYNC``      resynchronization by a held frame or by the eighth stale frame,
                                with a clean last beat
8    ``EV_REORDER_TIMEOUT``     gap skipped by its timer
9    ``EV_REORDER_NO_CONTEXT``  in-window frame forwarded because no reorder context is free
10   ``EV_REORDER_FULL_SKIP``   gap skipped because fewer than 64 chunks are free
11   ``EV_REORDER_ERROR_DROP``  buffered frame dropped at release as errored or cut short, or
                                held frame that ended errored
12   ``EV_RESOLVER_UNICAST``    frame forwarded as known unicast
13   ``EV_RESOLVER_FLOOD``      frame flooded
14   ``EV_ACCESS_FRAME``        first beat accepted by the access receive unit, dropped frames
                                included
15   ``EV_LEARN_WRITE``         learn or move written into the MAC table
16   ``EV_LEARN_QUEUE_DROP``    learn dropped because the queue is full
17   ``EV_LEARN_STATIC_DROP``   learn dropped because its set holds four static entries
18   ``EV_AGE_OUT``             entry removed by ageing
19   ``EV_ENCAP_FRAME``         ``tm_in`` frame sent on ``net_out``
20   ``EV_ENCAP_ERROR_DROP``    ``tm_in`` frame that ends errored and is dropped
21   ``EV_ENCAP_CONTEXT_DROP``  ``tm_in`` frame dropped because its pseudowire is not set up
22   ``EV_ACC_DISABLED_DROP``   ``acc_in`` frame dropped with ``forward_enable`` at 0
23   ``EV_NET_DISABLED_DROP``   ``net_in`` frame dropped with ``forward_enable`` at 0
24   ``EV_TM_DISABLED_DROP``    ``tm_in`` frame dropped with ``forward_enable`` at 0
===  =========================  ==============================================================

Resets
------

Reset of ``clk`` alone
~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` edges are numbered from A0, the first edge that samples ``rst_n`` low.

====  ===================================================================================
Edge  What happens
====  ===================================================================================
A0    the first synchronizer stage samples 0, and input beats can still be taken
A1    the second stage samples 0, and input beats can still be taken
A2    ``rst_sync_n`` falls, input beats can still be taken at this edge, and each input
      ``tready`` is low right after it
A3    every ``clk`` register resets, no input beat is taken from here on, and each output
      ``tvalid`` is low. An output beat offered before A3 may still be taken at A3.
====  ===================================================================================

Input beats taken at A0 to A2 belong to frames that the reset drops. Frames in flight and frames in the
reorder buffer are dropped without a count, and an output frame cut by the reset is never ended. The next
beat on that output has ``tuser[0]`` = 1, which tells the receiver to discard the fragment. Each register
returns to its reset value, so ``forward_enable`` and ``learn_enable`` are 0 and each counter is 0. Every
reorder context is freed, and the live expected number and stale run of a pseudowire that held one are
lost. Its receive context still holds the values from when the context was taken, so it resynchronizes
through the stale run, a frame beyond the window or a sequence command.

The ``clk`` edges of the release are numbered from R0, the first edge that samples ``rst_n`` high.
``rst_sync_n`` rises at R2, and the registers leave reset at R3. The MAC table then writes each row of
its eight macros to 0 in 2,048 cycles and raises its sweep-done level right after edge S, which is
R0 + 2,050. Each input ``tready`` and ``block_ready`` are high after edge S + 1, and the first input
beat can be taken at edge S + 2. Each input then discards beats until a first beat.

The MAC table is empty after the sweep, static entries included. The receive and transmit contexts,
templates, instance table and flood members keep their contents, sequence fields included. Software must
restore the static MAC entries and the registers and set ``forward_enable`` before traffic is forwarded
again.

Reset of ``pclk`` alone
~~~~~~~~~~~~~~~~~~~~~~~

``presetn`` resets only the APB slave. Traffic, registers, tables and counters are not disturbed. The
``pclk`` edges are numbered from P0, the first edge that samples ``presetn`` low. The synchronized reset
falls at P2, and at P3 the slave resets with ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and its
request at 0. An access in progress at the APB ports is abandoned, and the master must start it again.
The slave drops its request without an answer at the first edge that no longer samples the access
phase, even before P3. An access already handed over still completes in ``clk``, so a write takes
effect and the data of a read is discarded. Its acknowledge never completes a later access.

When ``presetn`` rises, the slave leaves reset three ``pclk`` edges later, waits one full ``pclk`` cycle
and then until the busy and acknowledge levels of the ``clk`` side both read low. An access offered in
that time is held with ``apb_pready`` low and then handed over normally, and so is an access whose access
phase was in progress when ``presetn`` fell and that the master keeps offering, unless ``apb_pready``
answered it at P2 or earlier. If that access had been handed over before P3, it is performed a second
time, so a write lands twice and a ``TABLE_CMD`` runs twice. With ``clk`` idle and ``presetn`` rising
just after ``pclk`` edge Q, an access whose setup phase is sampled at Q + 1 is handed over at Q + 6 and
``apb_pready`` is sampled at Q + 10, 10 ``pclk`` cycles in all.

An access offered at once after the release is handed over only once if ``presetn`` was sampled low at
two edges at least, which a pulse of three ``pclk`` cycles ensures. If it was sampled low at P0 alone, an
access whose setup phase is sampled at P0 + 1 is handed over at P2, dropped at P3 and handed over again
after the release, so a write lands twice.

Both resets
~~~~~~~~~~~

With both resets the block starts as after ``rst_n`` alone, and an APB access ends with
``apb_pslverr`` until the sweep is done and ``block_ready`` reads high in ``pclk``.

Concurrent requests
-------------------

This section gives the outcome wherever two requests meet on one address, table entry or resource. Where
it says the order is free, either outcome is correct and verification must accept both.

Two frames with one new source address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both frames are forwarded by their destination. The learn queue discards the second push when the first
is still pending. A second frame whose lookup came before the first learn's write makes a learn that ends
as a refresh or as nothing, because no other update runs between a learn's read and its write. The
address is written once, and ``EV_LEARN_WRITE`` counts 1.

A learn from a long or errored frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A learn waits for the last beat of its frame, and is discarded if that beat is errored. A later frame
to the same address may be looked up before the learn is written, and is then flooded.

Frames of one pseudowire back to back on ``tm_in``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frames of one pseudowire get consecutive sequence numbers in their order on ``tm_in``, whether they
follow each other directly (A, A) or with another pseudowire between them (A, B, A), at full rate. No
number is repeated or skipped, and the number after 65535 is 1.

Buffer write and read on one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read wins and the write waits for its bank. When a write finds its bank's wait buffer full and the
bank read again, ``net_in_tready`` falls. No data is lost and the release order is unchanged.

APB write of a context during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of a receive or transmit context is served in a free slot of the context pipeline, under the same
compare as the frames, and a frame always sees one whole context word. A frame accepted after the write
completes uses the new configuration. For a transmit context, a frame accepted before the request was
taken uses the old one, and for a frame in between either is correct. A receive context is read when the
frame's header reaches the reorder unit, so its order with any frame accepted before the write completes
is free. A buffered frame keeps the instance and learn bits of its own decision, even when it leaves
after a configuration write. A write without the sequence command replaces only the configuration fields
and a frame's update replaces only the sequence field, so neither is lost, in either order, and the
sequence continues across the write. The sequence command writes only the sequence field, and the next
sequenced frame accepted after it uses its successor.

APB write of another table during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of a template, instance or flood-member entry takes a cycle in which no frame reads that memory.
A frame that has already read the entry uses the old word, and a frame accepted after the write completes
uses the new one. The order between the write and a frame in flight is free. A template is three words
written one at a time, so software should rewrite a template that no context names and then switch the
context's template index.

MAC table updates and APB access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The MAC table runs one update at a time, held from its read to its write. An APB access of table 3
comes first, then ageing steps and learns, alternating while both wait. An APB access waits until the
update in progress has written, then takes a free lookup slot, and a read answers about 8 cycles after
it is taken. A
refresh or an ageing step reads its entry again right before its write, so it never writes back an entry
that an APB write or a learn has changed. Lookups continue in every slot that no update takes. A frame
looked up before an APB write sees the old entry, and the order between them is free.

Buffer nearly full
~~~~~~~~~~~~~~~~~~

A frame that needs the buffer waits at its first beat, with ``net_in_tready`` low, until 64 chunks are
free for it and for every other frame still being written. When fewer than 64 chunks are free and no
context can release, the context taken longest ago among those waiting on a gap skips it and releases
its next frames (``EV_REORDER_FULL_SKIP``). Frames of the skipped gap that arrive later are stale. A
buffered frame longer than 16,384 bytes is cut where the buffer runs out and dropped at release
(``EV_REORDER_ERROR_DROP``). A released frame's chunks become free as it is read out, so further gaps can
be skipped while released frames wait to leave.

All reorder contexts busy
~~~~~~~~~~~~~~~~~~~~~~~~~

An in-window frame of a pseudowire that holds no context, when all contexts are taken, is forwarded at
once, and the expected number of its pseudowire becomes its number plus 1 (``EV_REORDER_NO_CONTEXT``). A
frame of the gap that arrives later is stale and is dropped. A context counts as taken until the head
chunk of each frame that it released has been read, which waits while ``tm_pw_out`` stalls.

Frame beyond the window and runs of stale frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame 64 to 32767 ahead of the expected number is held in the buffer until its last beat. If that
beat is clean, the frames waiting on the pseudowire are released in order with their gaps skipped, the
frame follows them, the expected number becomes its number plus 1 and the stale run 0
(``EV_REORDER_RESYNC``). If it is errored, the frame is dropped (``EV_REORDER_ERROR_DROP``) and the
pseudowire is unchanged. A stale frame that ends clean after seven clean stale frames in a row
resynchronizes the pseudowire to its number plus 1 in the same way, and is itself dropped. An errored
stale frame never counts in the run and does not end it. The run ends only at the clean last beat of a
frame passed or buffered. Duplicates and held frames leave it as it is.

Sequence command with a reorder context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sequence command on a receive context whose pseudowire holds a reorder context flushes the buffered
frames in order and then sets the expected number. A frame of that pseudowire that arrives meanwhile
waits, with ``net_in_tready`` low, until the flush ends, and is then classed against the new number.

A set of four valid ways
~~~~~~~~~~~~~~~~~~~~~~~~

A learn into a full set replaces the way that is not static with the highest age, the lowest way on a
tie. With four static entries the learn is dropped (``EV_LEARN_STATIC_DROP``).

APB access while ``clk`` is in reset or sweeping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``block_ready`` reads low in ``pclk``, an APB access ends with ``apb_pslverr`` in its first access
cycle and is not handed over.

``rst_n`` during an access already handed over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``block_ready`` falls in ``pclk``, the slave ends an access that it had handed over with
``apb_pslverr`` and drops its request. The bus never hangs. A write may have taken effect before the
reset, and the reset then returns the register to its reset value anyway. The ``clk`` side also refuses a
request that rises while its own ``block_ready`` is low. Such a request is never performed nor
acknowledged, and the slave ends it with ``apb_pslverr`` once ``block_ready`` reads low in ``pclk``, so a
request raised on a stale ready level around a reset never takes effect during the sweep. After its reset
the ``clk`` side waits until the request reads low, and a request counts only on its rising edge, so the
abandoned access never runs again.

``presetn`` during an access already handed over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The access completes in ``clk``. A write takes effect, and the data of a read is discarded. After its
reset the slave sends no request until the busy and acknowledge levels both read low, so the late
acknowledge of the old access can never complete a new one.

``CTRL`` write and a frame on its first beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame whose first beat leaves its skid buffer in the cycle of the write or the next keeps the old
``forward_enable``. Each frame whose first beat is offered after ``apb_pready`` of the write sees the
new value. No frame is cut.

A counter read and its event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read returns the count at the ``clk`` cycle in which it is performed. An event in the two cycles before
may or may not be included, and the order is free.

An access in the first cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream beat offered in the first cycle after ``rst_n`` rises is taken only after the sweep, at edge S +
2 of Reset of ``clk`` alone. An APB access in the first cycle after ``rst_n`` rises ends with
``apb_pslverr`` until ``block_ready`` reads high in ``pclk``. An APB access in the first ``pclk`` cycle
after ``presetn`` rises is held and completes as given under Reset of ``pclk`` alone.