Goldeneye-PWE specification
===========================

Goldeneye-PWE is the Ethernet pseudowire and VPLS engine of a chip that carries eight of them. Each
engine carries 200 Gb/s in each direction between the access circuits, the network and the traffic
manager. On the network side it removes the pseudowire header, puts the frames of each pseudowire back in
order and forwards them. On the access side it forwards by MAC address within a VPLS instance and floods
unknown destinations through the traffic manager. Frames that the traffic manager sends to a pseudowire
get their outer header, labels and control word here.

The block is one flat level of about 86,000 cells and 42 SRAM macros on ASAP7. It closes at 1.40625 GHz
(711.1 ps) at the SS corner (0.63 V, 100 C). This release moves the reorder buffer from eight macros of
256 words by 256 bits, which the current memory release withdraws, onto sixteen 256x128 macros with the
same 64 KB. The other memories keep their shapes.

Names
-----

====================  ============================================================================
Item                  Name
====================  ============================================================================
Top module            ``goldeneye_pwe``, one flat level
Sizing parameter      ``REORDER_CONTEXTS``, 16 to 96, planned 64, set to 33
Main clock and reset  ``clk`` (711.1 ps), ``rst_n`` (active low)
APB clock and reset   ``pclk`` (10 ns, asynchronous to ``clk``), ``presetn`` (active low)
Synchronized resets   ``rst_sync_n`` in ``clk``, ``presetn_sync_n`` in ``pclk``
Modes                 ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both at 1, both
                      clocks at 10 ns)
Scan ports            ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
Shared types          package ``pwe_pkg`` (``beat_t``, ``descriptor_t``, ``cfg_t``, ``tbl_req_t``,
                      event numbers ``EV_*``)
====================  ============================================================================

Clocks and resets
-----------------

``clk`` runs the whole data path, the tables and the register file. ``pclk`` runs only the APB slave,
which hands each access to ``clk`` through a four-phase request and acknowledge. The two clocks have no
phase relation.

Each reset passes through its own synchronizer (``pwe_reset_sync``), three flops in its own domain with no
asynchronous clear. Assertion is therefore synchronized as well as release. The synchronized reset is the
third flop, so it falls at the third rising edge of its clock after the port falls and rises at the third
edge after the port rises. It is the only reset that any register, clock-gate enable or SRAM write enable
sees. Each register has a synchronous reset. The input ``tready`` registers also read the second stage,
which gives the level the synchronized reset takes at the next edge. ``tready`` therefore falls at the
same edge as the synchronized reset and is already low at the edge at which the registers reset. The
first stage feeds nothing but the second. In ``test_mode`` both synchronizers are bypassed and the reset
ports drive their domains directly during scan.

``rst_n`` must stay low for at least two cycles of ``clk``. ``presetn`` must stay low for at least three
cycles of ``pclk``, because the first access after it can have its access phase at the second edge after
``presetn`` rises, and the slave is still in reset at that edge only if ``presetn`` was sampled low at two
edges. ``rst_n`` alone resets the data path, the register file and the counters, and sweeps the MAC
table. ``presetn`` alone resets only the APB slave. What each of them does at the ports is given in
Goldeneye-PWE interface, section Resets.

Ports
-----

Six AXI4-Stream ports of 256 bits carry 32 bytes a cycle, and a 32-bit APB4 slave carries configuration,
table access and counters. Each stream input goes straight to a register at the block edge, each output
comes straight from a register, and each input ``tready`` comes straight from a register beside its
two-entry skid buffer (``pwe_skid``). No combinational path crosses the block.

==============  ====  =====================================================  ======================  ======
Port prefix     Dir   Carries                                                Edge                    Budget
==============  ====  =====================================================  ======================  ======
``acc_in_``     in    frames from access circuits                            west                    285 ps
``net_in_``     in    encapsulated frames from the network MAC               notch, vertical edge    320 ps
``net_out_``    out   encapsulated frames to the network MAC                 notch, horizontal edge  320 ps
``tm_in_``      in    frames from the traffic manager to pseudowires         south                   355 ps
``tm_ac_out_``  out   frames from access circuits, with their descriptor     south                   355 ps
``tm_pw_out_``  out   decapsulated frames from pseudowires, with descriptor  south                   355 ps
``apb_``        both  APB4 slave in ``pclk``                                 west                    4 ns
==============  ====  =====================================================  ======================  ======

Every signal, ``tuser`` field and register is given in Goldeneye-PWE interface.

Units and pipeline
------------------

================  ======================  ==========================================================
Unit              Module                  Function
================  ======================  ==========================================================
Network receive   ``pwe_decap``           parses the outer header, maps the label to a pseudowire,
                                          checks the control word, strips the header
Reorder           ``pwe_reorder``,        passes in-order frames, buffers out-of-order frames in
                  ``pwe_reorder_buffer``  256-byte chunks and releases them in order
Access receive    ``pwe_access_rx``       takes access frames and forms the two lookup keys
Resolver          ``pwe_resolver``        merges both receive streams into the lookup slots and
                                          builds the descriptor
MAC table         ``pwe_mac_table``,      one lookup a cycle, learning, refresh, ageing, reset sweep
                  ``pwe_mac_learn``
Network transmit  ``pwe_encap``           adds the outer header, label and control word with its
                                          sequence number
Control           ``pwe_apb``,            APB slave in ``pclk``, registers, counters and indirect
                  ``pwe_registers``       table access in ``clk``
Wrappers          ``pwe_sram_<shape>``,   each macro, clock gate, synchronizer and port buffer is
                  ``pwe_clock_gate``,     instantiated only through these
                  ``pwe_sync``,
                  ``pwe_reset_sync``,
                  ``pwe_skid``
================  ======================  ==========================================================

The top instantiates a skid buffer on each stream port (``u_acc_skid``, ``u_net_in_skid``,
``u_tm_in_skid``, ``u_net_out_skid``, ``u_tm_ac_skid``, ``u_tm_pw_skid``), the units (``u_decap``,
``u_reorder`` with ``u_buffer`` inside, ``u_access_rx``, ``u_resolver``, ``u_mac_table``,
``u_mac_learn``, ``u_encap``, ``u_apb``, ``u_registers``) and the two reset synchronizers
(``u_rst_sync``, ``u_preset_sync``). The floorplan finds the macros by these names.

Between units a stream is a valid and ready pair with a ``beat_t`` beat and a metadata bundle that is
valid with the first beat. A ready signal may be combinational inside a unit, but between two units it
passes through at most one multiplexer before a register.

Data flow
---------

The block has three paths.

1. ``net_in`` to ``pwe_decap``, ``pwe_reorder``, ``pwe_resolver`` and ``tm_pw_out``. Frames arrive
   encapsulated and leave as the customer frame, whose byte 0 is the inner destination MAC address.
2. ``acc_in`` to ``pwe_access_rx``, ``pwe_resolver`` and ``tm_ac_out``. Frames pass unchanged with a
   descriptor in ``tuser``.
3. ``tm_in`` to ``pwe_encap`` and ``net_out``. The traffic manager names the pseudowire and the frame
   length on the first beat.

A frame filter behind each input skid buffer drops each beat after a reset, and after every last beat,
until a first-beat bit. The units therefore see whole frames only. With ``forward_enable`` at 0 the
filter drops whole frames, decided on the first beat, and counts them (``EV_ACC_DISABLED_DROP``,
``EV_NET_DISABLED_DROP``, ``EV_TM_DISABLED_DROP``). The units never look at ``forward_enable``.

The resolver serves both receive paths. Both MAC addresses are in the first beat, but the descriptor
rides on the first beat too. The resolver therefore holds each frame (about 12 beats a stream) while its
two lookups and the instance and flood-member reads complete.

An errored input frame (``tuser[1]`` on its last beat) leaves with its error bit set and is never
learned from. Where the frame is still whole inside the block, in the reorder buffer or as a one-beat
frame in the encap, it is dropped and counted instead.

Network receive
---------------

``pwe_decap`` accepts an Ethernet header with at most one VLAN tag, followed either by an MPLS stack
(EtherType 0x8847) or by IPv4 without options and unfragmented, UDP with destination port 6635 and then
the MPLS stack. The first label with the bottom-of-stack bit, among at most three, is the pseudowire
label. The pseudowire number is that label minus ``label_base``. The receive context of the pseudowire
gives its instance, whether it may learn, whether a control word follows the label and whether it is
sequenced. The header, with the control word, is removed by a byte rotator, which takes two stages for
256 bits, and the frame leaves with byte 0 the inner destination MAC address. The parse rules and the
receive context format are given in Goldeneye-PWE interface, section Network receive.

Each frame is counted once by the decap, as passed or as dropped for its header, its label or its
control word. An errored frame is parsed and passed like a clean one.

Sequence numbers and reordering
-------------------------------

Sequence numbers follow the pseudowire control word. The number after 65535 is 1 on transmit and
receive alike, because both increments add the carry out of bit 15 back into bit 0. A frame is sequenced
when its receive context enables both sequencing and the control word, and its number is not 0. Any other
frame is passed at once without a check and changes no state. The offset of a sequenced frame is
*d* = (*s* - expected) mod 65535, from 0 to 65534, which puts the numbers 1 to 65535 on one circle.

The receive context of each pseudowire holds its expected number and its run of stale frames. A
pseudowire that has frames waiting also holds one of ``REORDER_CONTEXTS`` reorder contexts, taken at its
first out-of-order frame and given back when nothing is buffered and no flush runs. A context given back
is taken again only once the head chunk of each frame it released has been read, and a frame is
written into a slot only once the slot's earlier frame has had its head chunk read. The contexts sit in
flops, because every one is matched against each arriving frame and has its gap timed in parallel. A
context holds the live expected number and stale run, the state of its 64 slots and its gap timer, and
its slot pointers give the head chunk of the frame in each slot.

The reorder buffer holds 64 KB as 256 chunks of 256 bytes. A chunk is 8 words of 32 bytes, and word
*i* of chunk *c* lies in bank (*c* + *i*) mod 8, which puts the words of a frame in consecutive banks. The
chunk links give each chunk its successor, the byte count of its last word and the error bit of the
frame. A chunk is always owned by exactly one of the free list, the frame being written, a frame held
for resynchronization, a frame waiting in a slot or the frame being released.

Each sequenced frame is classed on its first beat.

=================  ===============  ==========================================================================
*d*                Class            Action
=================  ===============  ==========================================================================
0                  in order         passed at once (cut-through), expected set to *s* + 1
1 to 63            in window        buffered in slot *d*, or forwarded at once when no context is free
64 to 32767        beyond window    held in the buffer for resynchronization
32768 to 65534     stale            dropped, and counted in the stale run if its last beat is clean
=================  ===============  ==========================================================================

These settled rules complete the table.

* A context keeps the slot of its expected number, and a frame at offset *d* goes into slot (that slot
  + *d*) mod 64. The slot moves with the expected number. The number mod 64 is not used, because 65535
  is not a multiple of 64 and such a slot would collide across the wrap.
* A frame whose slot is already taken, including *d* = 0 while the frame numbered expected is buffered,
  is a duplicate. It is dropped, counted as stale, and changes no state.
* The stale run counts stale frames whose last beat is clean, and an errored stale frame leaves it as it
  is. It is cleared at the clean last beat of a sequenced frame that was passed or buffered. Duplicates
  and held frames do not clear it.
* When the run is already 7 and a stale frame ends clean, the pseudowire resynchronizes as for a frame
  beyond the window, with expected set to that frame's number plus 1. The eighth frame itself stays
  dropped.
* Buffered frames leave in sequence order as soon as the frame numbered expected is present and
  completely received, and expected advances by one for each. A buffered frame that ended errored is
  dropped at release and counted, and expected still advances past it.
* An in-window frame of a pseudowire without a context, when all contexts are taken, is forwarded at
  once and expected is set to *s* + 1. A late frame of the gap is then stale.
* A frame beyond the window is held in the buffer until its last beat. If that beat is clean, every
  buffered frame of the pseudowire is released in order with its gaps skipped, the held frame follows,
  expected becomes *s* + 1 and the run 0. If it is errored, the frame is dropped and counted and no state
  changes. A held frame changes no state when it arrives. Only one pseudowire is flushed at a time, and
  the next frame of a pseudowire being flushed waits.
* While a context waits on a missing number with a later frame buffered, its gap timer runs. After
  ``reorder_timeout`` x 64 cycles the context skips to its next buffered frame. The timer ticks every 64
  cycles, so the skip comes between (*T* - 1) x 64 and *T* x 64 cycles after the gap began, plus up to
  about 8. A gap begins when expected changes, or the context is taken, and the frame numbered expected is
  absent. A new timeout applies to gaps that begin after it is written. A skip and the release of the
  frame after the gap are one context operation, and no skip is taken while that frame's last beat is
  missing.
* A frame that needs the buffer, an in-window frame of a pseudowire that holds or can get a context or a
  frame beyond the window, is decided only when at least 64 chunks (16,384 bytes) are free for it and for
  every other buffered frame still being written. Until then it waits. A frame of up to 16,384 bytes
  therefore always fits, and a longer one is cut where the buffer runs out and dropped as errored.
* When fewer than 64 chunks are free and no context can release, the context taken longest ago among
  those waiting on a gap skips it in the same way, so a full buffer cannot stop the release. Two
  contexts taken more than 65,536 timer ticks apart may be chosen in the wrong order.
* A sequence command for a pseudowire that holds a context first flushes the context in order, as a
  resynchronization does, and then sets expected. A flush waits for a frame of its pseudowire that is
  still being written and releases it in order.
* A frame passed at once keeps its error bit, and a buffered frame that ended errored is dropped at its
  turn. Whether a frame is passed at once or buffered depends on whether the frame before it has already
  left the buffer, so an errored frame that closely follows buffered frames may leave with its error bit
  or be dropped. Both outcomes are correct.

Frames of one pseudowire leave in sequence order, and expected advances when a release is decided. Frames
of different pseudowires leave in the order of their decisions, cut-through frames at arrival and
buffered frames at release, and a frame is never interleaved with another. The reset value of
``reorder_timeout``, 256 ticks, is 16,384 cycles or 11.65 us, while 200 Gb/s fills the 64 KB buffer in
2.6 us. Under load a gap is therefore usually skipped because the buffer fills before it times out.

After ``rst_n`` every context is free and the buffered frames are gone. The live expected number and
stale run of a context are lost, and its receive context still holds the values from when the context was
taken. Such a pseudowire resynchronizes through the stale run or a frame beyond the window, or by a
sequence command.

Protocol model
--------------

The reorder protocol and the pipeline that updates its memories are model-checked in Murphi, as
described in Reorder protocol models. The message model follows frames, reorder contexts
and chunks one decision at a time, at a size with one context and at a size with two. The pipeline model
follows one read-modify-write memory and three buffer banks one clock edge at a time.

The message model checks that each chunk has exactly one owner, that a released frame's chunks hold
the pseudowire, number and chunk index written, that the numbers released by a pseudowire advance by 1
to the half, that a pseudowire holds at most one context, that a frame waiting for buffer space never
depends on a gap timer, and that some rule is always enabled. The pipeline model checks that each merge
sees its word as every earlier operation left it, that neither the write-back register nor a bank
buffer is overwritten while full, and that an operation waits at most 2 cycles and a word at most 3.

======================  =========  ===========  ============
Run                     States     Rules fired  Time
======================  =========  ===========  ============
Messages, one context   4,422,561  20,908,181   200 to 208 s
Messages, two contexts  3,116,579  14,777,564   126 s
Pipeline                4,255,468  32,339,926   76 to 80 s
======================  =========  ===========  ============

The models leave out the reader's timing and the output merge, the gap timer's value, frames longer than
the reservation, ``rst_n``, configuration writes, sequence commands with a value other than 1, and the
order of contexts taken more than 65,536 ticks apart. The pipeline model uses one memory of 2 words of 2
fields to stand for the slot pointers, chunk links and receive contexts. A buffered word reaches its bank
within 4 cycles, so the reader must not address a frame's words sooner than 4 cycles after its last
write. The model does not check the release path's latency against that.

Each property was seen to fail once on a copy of a model with a fault put in. Every rule below was found
missing by the checker on a model without it, and is part of the rules above. Each counterexample is run as a directed test, described in Reorder protocol models, section
Counterexamples and directed tests.

===================================  ==============================================  ===========================================
Case                                 Counterexample                                  Rule
===================================  ==============================================  ===========================================
Slot taken from the number           frame 1 lies 3 ahead across the wrap in the     slot relative to the expected number's slot
                                     slot of 5 and is released as 5
Duplicate in the window              a second copy overwrites the slot pointer and   a taken slot makes a duplicate
                                     the first copy's chunks leak
Duplicate of the expected number     a copy of a buffered frame passes as in order   a taken slot at offset 0 makes a duplicate
Skip onto a frame still arriving     the release reads an unwritten chain            no skip onto a frame without its last beat
No reservation at the first beat     a frame waits for a chunk mid-frame while the   admission at 64 free chunks, same threshold
                                     release waits for it, and the block hangs       for the nearly-full skip
Frame of a pseudowire being flushed  a frame is placed against the old expected      the frame waits at its first beat
                                     number
Flush of a frame still arriving      a sequence command flushes an unfinished frame  the flush waits for the frame's last beat
Compare at the merge only            a read two cycles after an update merges on     compare at the read and at the merge
                                     the old word (frames 101 and 102)
Write-back register full             a second update finds the register still full   input held while s1 holds an update and the
                                                                                     register stays full
Bank buffer full                     a second write to a read bank overwrites the    the writer stalls
                                     waiting word (the reads of chunks 1 and 2)
===================================  ==============================================  ===========================================

MAC table and learning
----------------------

The MAC table holds 8,192 entries in four hashed ways of 2,048 rows. Its key is the instance and the MAC
address, 56 bits, and each way folds its own rotation of the key into an 11-bit row. An entry of 78 bits,
held in two 2048x39 macros (``u_sram_lo``, ``u_sram_hi``), contains the key, the destination (an access
circuit or a pseudowire, 11 bits), a 2-bit age, a valid bit and a static bit. The entry format, the hash
functions and the learning rules are given in Goldeneye-PWE interface, sections Learning and ageing and
MAC entry.

The table makes one operation a cycle, a lookup or an update's read or write. Each frame takes two
lookup slots, the destination first and then the source. Forwarding lookups always win the slot, and
learning, ageing and APB access of the table use only the slots that forwarding leaves free, so
forwarding never waits for learning. The lookup takes exactly 5 cycles, as given under Budgets.

A source lookup can give a learn candidate, which waits in a holding register of its stream until the
frame's last beat and is discarded if that beat is errored. The two holding registers feed a learn queue
of 4 entries, which discards a candidate equal to one pending and counts one that finds the queue full.

Only one table update is in flight at a time, and it is held from its read to its write. A learn takes
about 9 cycles of the engine (read, 5-cycle result, decision, write), so at most one learn is written
every 9 cycles, 156 M learns/s. A learn reads
its set by key and then writes a new entry, a move or a refresh. An ageing step reads one entry and
writes it back one step older, or invalid once it is at age 3. An APB access of table 3 waits for the
update in progress and then comes first. Because nothing writes the table between an update's read and
its write, a learn, a refresh, an ageing step and an APB write never overwrite each other, and a
duplicate learn that slipped past the queue ends as a refresh or as nothing. Lookups continue in every
slot that no update takes.

A learn into a set whose four ways are valid replaces the way that is not static with the highest age.
With four static entries the learn is dropped and counted. With random keys the first set with four
valid ways appears at about 3,500 entries (43%), and 1% of new keys meet a full set at about 5,300
entries (65%). Sequential MAC addresses in one instance fill all 8,192 entries without a conflict.
Learning only fails at a set of four static entries, because a learn into a full set replaces an entry.

Ageing takes one entry a step, one step every ``age_period`` cycles, and walks all 8,192 entries in
turn. An entry that is not refreshed is removed between 3 and 4 full walks after it was last written.
The 16-bit period gives at most about 1.5 s.

After ``rst_n`` the MAC table writes each row of its eight macros to 0, one row a cycle for 2,048
cycles, and then raises its sweep-done level. Static entries are lost with the others. The ports accept
no transfer until the sweep is done.

Forwarding
----------

The resolver takes both receive streams into the lookup slots and builds the descriptor from the
destination lookup, the instance table and the source. A destination found in the table is forwarded as
known unicast to that access circuit or pseudowire. Broadcast, multicast and unknown destinations are
flooded through the traffic manager with the instance's flood list. A point-to-point instance sends every
frame to the fixed destination of its side. A frame from a pseudowire is marked split horizon, and the
traffic manager floods it to access circuits only, and a known unicast to a pseudowire from a
pseudowire becomes such a flood. The flood-member word is read only to drop a flood that would reach no
one. Frames from access circuits leave on ``tm_ac_out`` and frames from pseudowires on ``tm_pw_out``, in
their order of arrival. The exact decision is given in Goldeneye-PWE interface, section Forwarding.

Encapsulation
-------------

``pwe_encap`` is cut-through and keeps the order of ``tm_in``. It takes the pseudowire number and frame
length from ``tm_in_tuser`` and reads the transmit context of the pseudowire, which gives the pseudowire
label with its traffic class and TTL, the template index and length, the control word and sequencing
flags, the kind (MPLS over Ethernet or MPLS in UDP over IPv4) and the last sequence number sent. The
template, up to 46 of its 48 bytes, holds the outer Ethernet header with any VLAN tags and either the
tunnel labels or the IPv4 and UDP headers. The encap copies the first *L* bytes of the template, sets
the IPv4 total length and checksum and the UDP length from the frame length, adds the pseudowire label
and the control word, and shifts the frame behind them. The output bytes are given in Goldeneye-PWE
interface, section Network transmit.

The template length is 14 bytes plus a whole number of words of 4 bytes. Each shift of the frame is
therefore a multiple of 4 bytes plus 2, and the byte shifter needs one 8-way step. The header is computed
from the frame length in ``tuser``, and the frame itself is never trimmed or padded to that length.

Templates are read at most once every three cycles. A frame that leaves in three beats or more keeps the
output busy while the next template is read, so each frame of 60 bytes or more is carried at 200 Gb/s.

The sequence number is a one-cycle loop when frames of one pseudowire follow each other. Each frame in
flight is compared on its pseudowire number one stage ahead, so the loop holds only a select and a
16-bit increment, and the orders A, A and A, B, A on one pseudowire both get consecutive numbers. The
context holds the last number sent, and a context written with 0 starts at 1.

Control plane
-------------

``pwe_apb`` is the APB4 slave in ``pclk``. It hands each access to ``clk`` as a four-phase request level
with the address, direction and data held stable, and completes the APB transfer when the acknowledge
level returns. Four levels cross, the request into ``clk`` and the acknowledge, ready and busy levels
into ``pclk``, each through a two-flop synchronizer (``pwe_sync``) without reset. The address and data
words are stable while the request is high and cross without synchronizers under a one-cycle bound.

The handshake is built to survive a reset of either side alone.

* A request counts only on its rising edge, and after its own reset the ``clk`` side waits until the
  request reads low, so an access never runs twice.
* The ``clk`` side exports a busy level from accepting a request until its acknowledge is low again.
  After ``presetn`` the APB side sends no request until busy and acknowledge both read low, so a late
  acknowledge never completes a new access.
* The APB side answers only an access phase that it samples. When the master gives up an access, as it
  does at ``presetn``, the APB side drops its request at the next edge without an answer. The
  synchronized ``presetn`` reaches the slave three edges late, and the late acknowledge of that access
  could otherwise end the master's next access.
* The ready level is ``block_ready``. While it reads low the APB side refuses an access with PSLVERR
  without handing it over, and when it falls during an access already handed over, the APB side ends
  that access with PSLVERR and drops its request, so the bus never hangs.

``pwe_registers`` holds the configuration (``cfg_t``), the indirect table access and an event counter
for each ``EV_*`` bit. Each unit drives one-cycle pulses on its own event bits, and the top ORs them.

The configuration reaches each unit as ``cfg``. The ``block_ready`` level is high when
``rst_sync_n`` is high and the MAC table's sweep is done, and it rises at the same edge as the input
``tready``. The APB side sees it through a synchronizer as the ready level.

An indirect table access drives one ``tbl_req_t`` to each unit that owns a table and holds it until
the owner answers with a one-cycle ``tbl_ack`` and its read data. An owner ignores the table numbers it
does not own, drives zero on its read data outside the acknowledge cycle, and serves the request in a
free slot of its own pipeline under the same address compare as the traffic updates.

Memories
--------

=================  ================  =====  ====================================================  ==============
Memory             Macro             Count  Organization                                          Unit
=================  ================  =====  ====================================================  ==============
Reorder buffer     fakeram_256x128   16     8 banks of 2 macros, 2,048 words of 32 bytes, 64 KB   reorder
Slot pointers      fakeram_256x64    2      one per 32 contexts, 64 slots of an 8-bit head chunk  reorder
Chunk links        fakeram7_256x32   1      next chunk, last-word byte count, error bit           reorder
Receive contexts   fakeram_256x64    4      1,024 pseudowires of 64 bits                          decap, reorder
Transmit contexts  fakeram_256x64    4      1,024 pseudowires of 64 bits                          encap
Header templates   fakeram_256x128   3      256 templates of 48 bytes                             encap
MAC table          fakeram7_2048x39  8      4 ways of 2 macros, 2,048 entries of 78 bits each     MAC table
Instance table     fakeram7_256x34   2      256 instances of 68 bits                              resolver
Flood members      fakeram7_256x32   2      256 words of 64 bits                                  resolver
=================  ================  =====  ====================================================  ==============

The count is 42 at 64 contexts. A slot-pointer macro serves 32 contexts, because a context has 64 slots
of 8 bits, which fill 8 words of 64 bits, and 32 contexts fill 256 words. Above 64 contexts a third
slot-pointer macro is needed, and the floorplan must place it.

The reorder buffer keeps its capacity and its bank structure. Each bank now pairs a low and a high
256x128 macro (``u_sram_lo``, ``u_sram_hi``) read with one address, which give the 256-bit word of the
withdrawn macro. Sixteen macros of 256 words by 128 bits hold 16 x 4 KB = 64 KB, the same as eight
macros of 256 words by 256 bits, and their area (22,470 um2) is within 1% of the old (22,340 um2). Each
macro drives half the bits of a word, so the bank multiplexer stays 8 to 1 for each bit and the read
keeps the 4 cycles planned for the withdrawn macro. Twice as many macros now feed that multiplexer, and
each column of the buffer is two macros tall. A set-up script builds the memory list from the installed
kit without the withdrawn shape, and the build stops on any reference to it.

The slot-pointer, chunk-link and both context memories have no write mask, and each update is a
read-modify-write. Each of them has a write-back register with an address compare against each update
in flight. A read of a word still being written gets the pending data.

Each macro has a one-cycle read. Its read data is undefined after a cycle without a read and after a
write, and each reader registers what it needs.

Budgets
-------

Frame rate
~~~~~~~~~~

The shortest Ethernet frame is 64 bytes, or 84 bytes on the line with preamble and gap. At 200 Gb/s
it arrives every 84 x 8 / 200 = 3.36 ns, which is 297.6 Mframe/s in each direction. On the ports a
frame has no FCS, and this frame is 60 bytes long there.

Lookup slots
~~~~~~~~~~~~

Two lookups a frame in two directions make 4 x 297.6 = 1,190 M lookups/s. At 1.40625 GHz that is 0.846
of the slots. The clock was chosen as this lookup rate plus 18% for learning (1,190 x 1.18 = 1,405 MHz),
so the remaining 0.154 of the slots serve learning, refresh, ageing and APB table access.

Port rate
~~~~~~~~~

A port moves 32 bytes a cycle, which at 1.40625 GHz is 45 GB/s or 360 Gb/s. The line gives the port a
frame of *n* bytes every (*n* + 24) x 0.05625 cycles, counting the FCS, preamble and gap, while the
frame needs ceil(*n* / 32) beats. The worst case is a frame one byte longer than a whole number of beats,
such as 65 bytes, which needs 3 beats in 5.0 cycles. A port therefore carries beats in at most 60% of
its cycles, and the rest absorb the stalls of the reorder buffer and the resolver. The sustained
workload measures the lowest of the three paths as line rate with 20 bytes of preamble and gap a frame,
and it must reach 200 Gb/s.

Reorder buffer read, 4 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows at most 4 cycles from request to data.

=====  ==================================================================================
Cycle  Work
=====  ==================================================================================
1      the request is registered (bank, word address)
2      the bank's two macros are read, the data leaves about 240 ps after the macro clock
3      each macro's 128 bits are captured in registers beside the macro
4      the 8-to-1 bank multiplexer is registered as the output word
=====  ==================================================================================

Reads always win a bank, which fixes the latency. A write that meets a read waits in a one-word buffer
for its bank. When that buffer is full and its bank is read again, the writer stalls and
``net_in_tready`` falls. A chunk change can hold the reader on one bank for up to three cycles, which
the 40% of free port cycles covers.

MAC lookup, 5 cycles
~~~~~~~~~~~~~~~~~~~~

The specification allows at most 5 cycles from key to result.

=====  ================================================================
Cycle  Work
=====  ================================================================
1      the key and its four hashes are registered
2      the eight macros are read
3      the data is captured beside the macros
4      the tags of the four ways are compared and the result registered
5      the hit way is selected and the result registered
=====  ================================================================

The tag compare is kept out of the read cycle, so that cycle holds only the macro's 240 ps and the wire
from the left edge of a 167-um macro to its capture registers in the channel.

Macro timing
~~~~~~~~~~~~

The macro views are typical only, and sign-off derates them by 10%. A read then takes 218 x 1.1 = 240 ps
from the macro clock, and each macro input needs 50 x 1.1 = 55 ps of setup and of hold. These figures
rest on a typical-only model and are estimates.

The macro clock pins are taken off the tree ahead of the register leaves, about 50 ps early at SS. A
capture register beside a macro then sees the data 240 - 50 = 190 ps after its own edge, against
711 - 21 = 690 ps. The address and data paths into a macro lose the same 50 ps and keep
711 - 50 - 55 - 21 = 585 ps. At FF the advance shrinks to about 30 ps, which covers less than the 55 ps
of hold and 8 ps of uncertainty. One or two hold buffers are therefore budgeted for each of the 4,000
macro inputs.

Cells
~~~~~

=====================================================================  ============
Part                                                                   Cells (est.)
=====================================================================  ============
Reorder contexts, 64 of about 600 each                                 38,000
Buffer datapath (capture, output and write-buffer flops, multiplexer)  8,500
Reorder control                                                        3,000
Decap                                                                  8,000
Encap                                                                  10,000
Resolver with its frame holding                                        9,000
MAC table                                                              6,000
Port skid buffers                                                      5,000
Control and access receive                                             6,000
Hold buffers at the macros                                             4,000
Total                                                                  about 97,000
=====================================================================  ============

The target is about 86,000 cells. The count is taken at the first synthesis, and
``REORDER_CONTEXTS`` is then set within 16 to 96 to come nearest 86,000. Each context is about 600
cells, so an estimate of 97,000 gives 64 - 11,000 / 600 = 46 contexts. At 16 the block nears 56,000
cells, and fewer pseudowires can reorder at once. Above 64 the slot pointers need a third macro.

Trial synthesis of the forwarding units, before layout repair, gives the resolver about 17,750 cells,
twice its estimate, because the estimate left out the read multiplexers of the frame holding and the
state of each stream. The MAC table, the learn engine and the access receive unit take about 5,600
cells together, within their estimate.

The first synthesis of the whole block at 64 contexts gave 121,262 cells, 42,337 of them registers. A
context costs about 330 cells, and the rest of the block about 82,500, because each register of the
kit's scan flop brings an inverter and the frame holding and skid buffers are larger than estimated.
The nearest count to 86,000 would come at 16 contexts, but below 33 contexts a single slot-pointer macro
holds every context and the block would lose one of its 42 macros. ``REORDER_CONTEXTS`` is therefore 33,
which keeps two slot-pointer macros and gave 93,805 cells at synthesis. The run record of the sizing
parameter gives the counts.

Hazards
-------

These are the cases where two operations meet on one memory word or resource inside the block. The
outcomes seen at the ports and registers are given in Goldeneye-PWE interface, section Concurrent
requests.

=======================================================  ============================================================
Case                                                     Outcome
=======================================================  ============================================================
Buffer write and read on one bank                        The read wins and the write waits in its bank's one-word
                                                         buffer. A second write to that bank stalls the writer.
Two updates of one memory word in flight                 The write-back register and address compare give the later
                                                         read the pending data, so no update is lost.
Frames of one pseudowire in the encap (A, A or A, B, A)  Each frame in flight is compared one stage ahead, so the
                                                         sequence loop is a select and an increment.
APB write of a receive or transmit context               It enters the context pipeline as an operation under the
                                                         same compare and replaces only its own fields.
Sequence command on a pseudowire with a reorder context  The context is flushed in order before the new expected
                                                         number is written.
APB write of another table                               It takes a free slot, and a frame already past the read sees
                                                         the old entry.
Two frames with one new source address                   The learn queue discards the duplicate, and one that slips
                                                         past it ends as a refresh or as nothing.
Learn, refresh, ageing and APB write of one MAC entry    One update runs at a time, held from its read to its write.
Buffer nearly full                                       The context taken longest ago skips its gap.
Release, arrival and flush on one context                One flush at a time, admission at 64 free chunks, and
                                                         no skip onto an unfinished frame (section Protocol
                                                         model).
Clock-gated registers at a synchronous reset             Each gate enable is the update enable or the reset, and
                                                         ``pwe_clock_gate`` takes the reset as a port.
=======================================================  ============================================================

Clocks and scan
---------------

``clk`` is one tree, built balanced: its skew is bounded at 30 ps, so that the builder spends none of it
on timing, since skew spent so gathered the port registers of whole edges early or late. The SRAM clock
pins are taken off it ahead of the register leaves, and the macros
are clocked about 50 ps early at SS, which serves both the read path and the input hold. Each macro has
a buffer of its own beside its clock pin, fed from the nearest tree point whose arrival suits it, and a
second buffer beside that point drives the wire where it is over 20 um long. Port budgets count from the
mean register arrival, so each register at a ``clk`` port is hung on a leaf clocked within about 8 ps of
that mean, and each ``clk`` chain ends on such a register. Clock gates
(``pwe_clock_gate``, an ICG cell) sit on the reorder contexts, the buffer capture registers and other
wide enabled registers. Each gate opens when its enable is 1, when the reset is active or when
``scan_en`` is 1. ``pclk`` has its own small tree.

Full scan uses 16 chains. Chains 0 to 14 hold the ``clk`` flops and chain 15 alone holds the ``pclk``
flops. No chain mixes clocks. Both clocks run at 10 ns in ``shift``. Flops are swapped to scan
flops after the floorplan and stitched by location after global placement, and ``scan_out`` is tied
low in the RTL until then. No chain ends on the first stage of a synchronizer. Each register has a
synchronous reset, because no scan flop of the kit has an asynchronous one. The reset synchronizers
are not scanned. Sign-off searches crossings in ``func`` alone, so the reset bypass of ``test_mode`` has
no crossing entry, and the scan-shift simulation shifts every chain through it.

Power grid
----------

Signals use M1 to M7, and power uses M8 and M9. M2, M4 and M8 run horizontally and M9 vertically. Only
M9 crosses the followpins (M1 and M2) and the macros' M4 supply stripes, so both join M9 straps through
via stacks. Over the macros M8 meshes the M9 straps. It stays off the rows, where a horizontal strap of
one net would cut the stacks from every rail of the other net beneath it.

The M9 straps come in VDD and VSS pairs. Each member is 0.544 um wide, and the two stand 0.576 um apart.
A via stack from a rail to M9 leaves an M7 pad as wide as the strap above it, and the kit allows M7 no
wider than 0.64 um, so the straps are narrow and the pairs close. The script places a pair over every
macro column and in the middle of every channel between two macros. A span of rows wider than 32 um gets
a pair just inside each end, with both members over the rows, since a rail that ends at a macro is fed
from one side only. Between these, pairs stand at most 16 um apart wherever both members lie over rows.
No member crosses the end of a macro's M8 mesh, where its via would be cut. The M9 straps are the block's
supply pins.

The via arrays from the rails and the macros' supply pins up to M8 have a cut pitch of 0.14 um, so a
0.544-um member holds four cuts across. An array of *n* cuts at a pitch *p* leaves a pad of about
0.024 + (*n* - 1) *p* um on the metal between two cut layers. At 0.14 um the M5 pads are 0.444 um (four
cuts) and 0.304 um (three), and the M7 pads 0.452 and 0.312 um: each within the layer's widest, and none
an even multiple of its narrowest width, which the kit's design rules forbid on M5 and M7 for widths up
to the widest. Five cuts at the default 0.114 um gave 0.48-um M5 pads, which is such a multiple. The
cuts from M8 to M9 over the macros keep 0.114 um.

The M1 and M2 rails together have about 28 ohm/um. A rail between two straps *L* apart has its worst
point halfway, and its drop there is *j* x 28 x *L*\ :sup:`2` / 8 for a current *j* per um of row. A
rail that ends at a macro drops as much over *L*/2 to its end as a rail fed from both sides over *L*.
With pairs 16 um apart and a pair beside every row end, no cell is more than 8 um of rail from a strap
of each net. The specification allows 3% on each rail, 18.9 mV at 0.63 V, and the block aims at 2.7% so
that later routing changes keep it under 3%.

The memory release gives the static IR figure of each macro, 3 mW for a 256x128 or 2048x39 and 1.5 mW
for the others. The 27 large macros draw 81 mW and the 15 others 22.5 mW, 103.5 mW in all.

Floorplan
---------

The outline is an L in a 3:2 bounding box. The network MAC and MACsec block fills a notch at the
northeast corner, 40% of the width by 45% of the height. The L holds 82% of the box. Nothing of this
block lies in the notch, and utilization is measured over the L.

Sizes
~~~~~

The estimate at planning was 11,000 um2 of cells and 62,600 um2 of macros. At the starting utilization
of 63% the L needs 73,600 / 0.63 = 116,800 um2, and the box 116,800 / 0.82 = 142,500 um2. A 3:2 box of
that area is 462 by 308 um, which is rounded up to 465 by 310 um. The notch is then 186 by 139.5 um,
and the band under it is 170.5 um tall. The L has 144,150 - 25,950 = 118,200 um2, and the starting
utilization over it is 62.3%. The floorplan script repeats this derivation from the
synthesized cell and macro area, with the height rounded to rows of 0.27 um and the width and notch to
sites of 0.054 um. The final outline follows the synthesis. The core is kept 0.54 um inside every
edge of the die, so that no rail lies half inside the notch.

The first synthesis gave 20,362 um2 of cells and 62,607 um2 of macros. The script then made a box of
490.9 by 327.2 um with a notch of 196.3 by 147.2 um, a band of 180 um under the notch and 63.0%
utilization over the L, which became 65.4% after the swap to scan flops.

================  =============  =====  ==========
Macro             Size (um)      Count  Area (um2)
================  =============  =====  ==========
fakeram_256x128   16.72 x 84     19     26,680
fakeram_256x64    16.72 x 42     10     7,020
fakeram7_256x32   8.36 x 42      3      1,050
fakeram7_256x34   8.93 x 42      2      750
fakeram7_2048x39  20.33 x 166.6  8      27,100
Total                            42     62,600
================  =============  =====  ==========

Macro placement
~~~~~~~~~~~~~~~

Each macro has its pins on the left edge, on M4, at 0.288-um steps. Macros face their pins toward a
channel and keep R0 or a mirror (MY). Each macro's lower edge lies on a multiple of the 0.048-um M4
pitch, which puts each pin on an M4 track. A channel that holds cells is 14.04 um wide, a whole number of
sites, because rows in a narrower channel get no tap cells. A gap under 14 um between a macro and an
edge, the notch or another macro gets a hard placement blockage, and the rows under it are removed. The
floorplan script places each macro by its instance name and stops when one is missing, overlaps another
or leaves the L.

=======================  ==========================================  =========================================
Macros                   Place                                       Arrangement
=======================  ==========================================  =========================================
MAC table                northwest corner, flush with the north      four facing pairs, one way each, around
                         and west edges                              the channels of the address fan-out,
                                                                     capture registers and compare
Receive contexts         one column of four against the MAC table,   pins east, toward the decap beside the
                         flush with the north edge                   notch
Reorder buffer           under the notch, flush with the east edge   four columns of facing pairs, two macros
                         and 3.0 um over the south edge              high, bank 2\ *p* west of channel *p* and
                                                                     bank 2\ *p* + 1 east of it
Slot pointers and links  one column against the buffer's west side,  pins west, toward the reorder contexts
                         from the buffer's lower edge
Encap macros             4.3 um over the south edge, west of the     templates 0 and 1 face each other,
                         slot column                                 template 2 faces transmit contexts 0 and
                                                                     1, and contexts 2 and 3 face the slot
                                                                     column across a double channel
Resolver macros          under the MAC table, midway over the        instance and flood tables face each
                         resolver's area                             other, two macros high
=======================  ==========================================  =========================================

The south macros stand over a band of wires along the south edge: 3.0 um under the buffer and the slot
column, 4.3 um under the encap. Flush with the edge, they left only the core's 0.54-um margin under them
for the wires that run east and west under the buffer and for those of the pins under the encap, and
global route overfilled it. The band is under 14 um, so it is blocked for cells like every such gap. The
buffer's band is the lower one because the gap between the buffer's upper banks and the notch, 7.2 um
less the band, carries the ``net_out`` wires. Over the three templates, where their channels end in the
encap's header logic, cells fill at most 40% of the area for 25 um (a partial placement blockage).
What the placement still crowds is mended after the repairs of global route: the cells of each gcell
that global route leaves over its capacity move to the nearest free sites and their nets are routed
again, until no gcell is over, so that detailed routing starts with no overflow.

The reorder buffer is two macros high, 2 x 84 = 168 um, and 8 x 16.72 + 4 x 14.04 = 190 um wide. The
band under the notch must be at least 168 um tall, so the box must be at least 168 / 0.55 = 306 um tall.
At 310 um the band is 170.5 um, and the 2.5-um sliver between the columns and the notch is blocked. The
script stops if the columns do not fit under the notch, because the buffer is then rearranged rather
than the utilization changed.

The MAC table is 8 x 20.33 + 4 x 14.04 = 219 um wide and one macro, 167 um, tall. The receive contexts
take the next 16.7 um, and 4 x 42 = 168 um down from the north edge, which leaves about 43 um of cells
between them and the notch's vertical edge for the decap. The encap's five macro columns and four
channels take 5 x 16.72 + 4 x 14.04 = 140 um of the south edge west of the slot column. The reorder
contexts, the resolver with its frame holding, the access receive unit and the control plane fill the
cell area between these groups. The lookup key runs from the resolver's register to the MAC table's row
registers across this area, with the key multiplexer and the hash fold on its path. Its wire is
budgeted or the resolver's lookup stage is placed toward the MAC table.

``net_in`` is placed on the notch's vertical edge beside the decap, and ``net_out`` on the west half of
the notch's horizontal edge, above the buffer. ``tm_ac_out`` leaves the south edge west of the encap,
``tm_in`` enters under the encap, and ``tm_pw_out`` leaves between the encap and the buffer, beside the
reorder output that feeds it. ``acc_in``, ``apb``, the clocks, the resets and the
scan ports are on the west edge below the MAC table.
