Goldeneye-PWE design review
===========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements, the plan and the sign-off limits. They worked concrete cases through it and recomputed its
budgets. Every finding below has its failing case, its severity, the fix now in Goldeneye-PWE
specification or the reason for none, and the test or run that covers it. A run named ``+test=`` is a run
of the top-level testbench, and the reorder models are the Murphi models that ``make model`` checks.
Every testbench run and both models pass. The sign-off checks named below ran in the whole
sign-off runs on the routed block (runs signoff-1 and signoff-2, see the run record of sign-off), and the
own checks (``make reset-x``, ``make unit-gates``, ``make latency-final``) run in the landing check.

Plan review
-----------

===  ================================================  ========  ================================================  ============================
Id   Failing case                                      Severity  Fix or reason for none                            Covered by
===  ================================================  ========  ================================================  ============================
R1   Reads of 2-word frames from chunks 1 and 2        serious   The writer stalls (``net_in_tready`` falls) when  ``+test=reorder``,
     hold the reader on bank 2 while writes into                 its bank's wait buffer is full and the bank is    reorder pipeline
     chunks 9 and 10 arrive, so the bank's one-word              read again.                                       model
     write buffer overflows and a write is lost.
R2   Frames 101 and 102 of one pseudowire update       serious   Every read-modify-write memory has a              ``+test=reorder``,
     one slot-pointer word two cycles apart, and the             write-back register with an address compare       reorder pipeline
     second write-back erases the first pointer.                 against each update in flight.                    model
R3   A plain increment sends sequence 0 after          serious   0 is not sequenced and passes unchecked. 1        ``+test=reorder``,
     65535. A standard peer then times out every                 follows 65535 on both sides, and offsets are      ``+test=encap``,
     65,535 frames, and a received 0 is dropped.                 taken modulo 65535.                               reorder message
                                                                                                                   model
R4   An APB context write during traffic is lost       serious   Context writes enter the context pipeline         ``+test=encap``
     to a frame's write-back, or moves a live                    under the same compare and replace only the
     sequence number back.                                       configuration fields. The sequence changes
                                                                 only by an explicit command.
R5   An access frame with a bad FCS has left by its    serious   ``tuser[1]`` marks an errored frame on its last   ``+test=errors``
     last beat, reaches a pseudowire with a fresh                beat, outputs included. The chunk links carry
     FCS and has its source learned.                             it, and learns wait for a clean last beat.
R6   Registers behind clock gates miss the             serious   Each gate enable is the update enable or the      ``+test=reset_traffic``,
     synchronous reset, so a reorder context keeps               reset, and the clock-gate wrapper takes the       sign-off gate-level
     chunks that the free list also holds.                       reset as a port.                                  runs from all ones
                                                                                                                   (pass, run signoff-gs)
R7   After 70 lost frames or a peer restart the        serious   A frame beyond the window, or a stale frame       ``+test=reorder``,
     expected number never moves, and every later                after a run of 7, resynchronizes the pseudowire   reorder message
     frame is dropped.                                           to its number plus 1.                             model
R8   After ``presetn`` alone an old write's late       serious   The synchronizers have no reset, each side        ``+test=reset_apb``
     acknowledge completes the next read, and after              waits for the other's line to read low, and a
     a short ``rst_n`` a request runs twice.                     request counts only on its rising edge. A
                                                                 ready level from ``clk`` answers PSLVERR.
R9   After ``rst_n`` alone a source in mid-frame is    serious   ``tuser[0]`` marks first beats. Each input        ``+test=reset_traffic``
     taken as starting a frame, and an output cut                discards beats until one after reset, a cut
     in mid-frame joins the next frame.                          frame is never ended, and ``tready`` is gated
                                                                 by the synchronized reset.
R10  A 165-um reorder buffer leaves 7.8-um             serious   The buffer takes 8 x 16.72 + 4 x 14 = 190 um      run First placement,
     channels that get no taps, beside 256 capture               under the notch. Channels that hold cells are     ``check-floorplan``,
     flops a column.                                             at least 14 um, and narrower gaps are blocked.    sign-off placement
R11  M2, M4 and M8 all run horizontally, so M8         serious   The rails and macro stripes join vertical M9      sign-off grid, ir and
     straps never cross the rails or the macro                   pairs of 0.544-um members over each channel and   drc checks (run
     stripes.                                                    macro column, inside each end of wide row spans   signoff-2); ir-5:
                                                                 and at most 16 um apart. M8 only meshes M9.       VDD 2.18%, VSS 2.26%
R12  The cell ceiling of 172,000 lets a netlist of     minor     None. The ceiling bounds synthesis settings,      run table, cells
     258,000 cells pass.                                         and the sizing parameter brings the count to      at each synthesis
                                                                 86,000, which the run table checks.
R13  The 4- and 5-cycle latency bounds have no goal    minor     None in the limits. Latency benches measure both  ``make unit`` (RTL),
     in the limits.                                              on the RTL, on the units' netlists and on the     ``make unit-gates``,
                                                                 block's routed netlist: 4 and 5 cycles.           ``make latency-final``
R14  The cell estimate left out the buffer datapath    minor     The estimate is about 97,000, and the sizing      run table, first
     and the resolver's frame holding.                           parameter is set from the first synthesis.        synthesis
R15  Above 64 contexts a 43rd macro is needed.         minor     Stated, and the floorplan places it.              floorplan script
R16  A 2.5-um sliver lies between the 168-um buffer    minor     A hard placement blockage covers it, and the      ``check-floorplan``
     columns and the notch.                                      box must be at least 306 um tall. The columns
                                                                 now stand 168.3 um tall with their stacking
                                                                 gap over a 3.0-um band of wires, and the
                                                                 sliver of 4.2 um under the notch is blocked.
R17  The early SRAM clock shrinks to about 30 ps at    minor     One or two hold buffers are budgeted for each     sign-off hold at the
     FF, which leaves about zero hold slack at the               macro input. Each macro takes the nearest tree    fast corner (run
     macro inputs.                                               point within 12 ps of its target, through a       signoff-11),
                                                                 drive buffer where that point is far, and after   ``check-clocks``
                                                                 routing its tap moves on the extracted arrivals   (macro advance,
                                                                 where it is more than 18 ps off. On route-19 the  route-19)
                                                                 macros lead by 25 to 66 ps at SS, median 43.
R18  With ``tm_in`` frames A, B, A on one pseudowire,  minor     Each frame in flight is compared.                 ``+test=encap``
     comparing only the previous frame repeats a
     sequence number.
R19  A learn into a set of four valid ways, and the    minor     The oldest entry that is not static is            ``+test=mac``
     fill of four hashed ways.                                   replaced, four static entries drop the learn,
                                                                 and the fill is given.
R20  The UDP length is never set.                      minor     The encap sets it from the frame length.          ``+test=encap``
R21  After ``rst_n`` alone the tables keep their       minor     The forwarding enable resets to off, so           ``+test=reset_traffic``
     contents while the registers and static MAC                 software restores the state before traffic is
     entries are lost.                                           forwarded.
R22  Scan chains could end on a synchronizer's first   minor     Both rules are in the specification. Sign-off     sign-off crossing
     stage, and the reset bypass in ``shift`` needs              searches crossings in ``func`` alone, and         check (passes in
     its own crossing entry.                                     ``shift`` only shifts the chains, so the bypass   ``func``), ``make
                                                                 has no entry; ``make scan-shift`` shifts every    scan-shift``
                                                                 chain through it.
R23  The 35% SLVT limit has no sign-off figure.        minor     The project's own script counts it.               SLVT count of the
                                                                                                                   flow
===  ================================================  ========  ================================================  ============================

Second review
-------------

A second review found the six cases below. Each now has a settled outcome, and Goldeneye-PWE interface
gives the behaviour at the ports in section Concurrent requests.

==  ===============================================  ========  ==============================================  ========================
Id  Failing case                                     Severity  Status and outcome                              Covered by
==  ===============================================  ========  ==============================================  ========================
S1  A reset asserted asynchronously into logic       serious   Fixed. Both resets are synchronized for         ``+test=reset_traffic``,
    with synchronous resets can reach registers in             assertion and release, and only the             four-state reset
    different cycles.                                          synchronized reset reaches registers, gate      simulation (``make
                                                               enables, ``tready`` gates and SRAM write        reset-x``)
                                                               enables.
S2  With every reorder context busy, an              serious   Fixed. The frame is forwarded and the expected  ``+test=reorder``
    out-of-order frame was dropped, so every later             number set to its number plus 1, so a late
    frame of its pseudowire stayed out of order.               frame of the gap is stale.
S3  A learn or refresh that read a MAC entry         serious   Fixed. One table update runs at a time, held    ``+test=mac``
    before an APB write of it writes the old entry             from its read to its write. Refresh and ageing
    back.                                                      read again first, and lookups continue.
S4  After ``presetn`` alone the late acknowledge of  serious   Fixed. ``clk`` exports a busy level, and the    ``+test=reset_apb``
    an access already handed over completes a new              APB side sends no request until busy and
    access.                                                    acknowledge both read low.
S5  ``rst_n`` during an access already handed over   serious   Fixed. When the synchronized ready level        ``+test=reset_apb``
    leaves the APB side waiting for an                         falls, the APB side ends that access with
    acknowledge that never comes, and the bus                  PSLVERR and drops its request.
    hangs.
S6  One errored frame beyond the window, or          serious   Fixed. A frame beyond the window is held and    ``+test=reorder``,
    errored stale frames, resynchronize a                      resynchronizes only if its last beat is clean,  ``+test=errors``
    pseudowire.                                                and errored frames never count in the stale
                                                               run.
==  ===============================================  ========  ==============================================  ========================
