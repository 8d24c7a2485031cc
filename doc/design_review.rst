Design review
=============

The plan was reviewed before design work by reading only. Each row gives the
failing case that was shown, its severity, what the design does about it, and
the test or run that covers it. Testbench runs are named by their plusargs
(``test=NAME``). Rows DR-23 to DR-28 come from a second reading of the plan.
Rows DR-29 to DR-35 come from the closure of the eight-way slice and name the
run record where the case was found and the change was measured.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Eight requests to one region each wait about seven cycles behind the
       one before, and a wake of ten waiters replayed ahead of new arrivals
       kept three banks idle for about 30 cycles.
     - serious
     - Replays go first only when their bank can take them. The per-region
       rate is stated in the specification and measured.
     - ``test=region``
   * - DR-02
     - A stale notice replayed after a request frees the region that the
       request has just allocated again.
     - serious
     - A woken region's notices replay before its requests, and a notice from
       a cluster whose presence bit is clear is dropped.
     - protocol model; ``test=races``
   * - DR-03
     - A wait report that crosses the pending clear is never woken.
     - serious
     - The clear is a bank pipeline slot and its wake travels on the
       completion stream in pipeline order.
     - protocol model; ``test=races``
   * - DR-04
     - A store-full flag four cycles late lets up to eight victims arrive for
       one free slot.
     - serious
     - 32 store credits per bank, a staging queue in front of the store, and a
       credit wait when a bank has none.
     - ``test=store``
   * - DR-05
     - The pending bit cleared when the last invalidate was handed to the
       egress, so a later response could overtake it.
     - serious
     - The bit clears when the last invalidate has left the east output
       register. The slice interface states the order the next stop keeps.
     - ``test=races``
   * - DR-06
     - Bank port budgets of 0.55 ns on each side add up to more than the
       period.
     - minor
     - The outside gets 0.68 ns of each crossing and the partition 0.37 ns.
     - partition constraints; flat timing
   * - DR-07
     - A stuck tag bit stops the slice, because every read shows the same
       syndrome.
     - serious
     - One extra pass at most. The erring ways are corrected and written
       back, and a syndrome that returns is decided on the corrected tags and
       counted as a hard error.
     - ``test=ecc``
   * - DR-08
     - A transfer waiting for store space is never woken, or is starved by
       misses already in the banks.
     - serious
     - Per-bank credits, with a returned credit reserved for the oldest
       waiter of that bank.
     - protocol model; ``test=store``
   * - DR-09
     - The ring node accepted a write while the core was in reset and applied
       it after the reset.
     - serious
     - Each reset is synchronized into both domains and clears both halves of
       the handshake. During a core reset core registers answer with an error.
     - ``test=reset_mid``, ``test=reset_min``
   * - DR-10
     - A spare flop on a gated clock leaf leaves reset as X.
     - serious
     - Every spare flop hangs on an ungated leaf.
     - ``check-spares`` (every spare flop on an ungated leaf); the
       four-state simulation of the respin is not built yet
   * - DR-11
     - A 28 um spare grid leaves points beside back-to-back macros more than
       20 um from a group.
     - serious
     - Groups along both edges of every pin channel at 20 um or less, and a
       grid of 24 um or less elsewhere.
     - ``check-spares`` (worst point 19.4 um in a bank, 18.9 um at the top)
   * - DR-12
     - One hot region fills the in-flight table and blocks notices to other
       regions.
     - minor
     - Four table entries are kept for notices.
     - ``test=region``
   * - DR-13
     - Withheld east response credits overflow the egress response queue.
     - minor
     - Dispatch takes an egress slot for each request.
     - ``test=store`` (responses withheld); ``test=races`` (exactly 12
       requests leave the request channel while every response is held)
   * - DR-14
     - The mux spare uses up the group's only inverter.
     - minor
     - Two inverters in each group.
     - ``check-spares`` (two INV per group)
   * - DR-15
     - An 11 um bank strip can't hold its flops and logic.
     - serious
     - The strip is sized from its contents.
     - bank placement runs (records in ``runs/``)
   * - DR-16
     - Hold cells at the SRAM inputs were left out of the cell count and the
       write path.
     - serious
     - Counted in the placed estimate. The write path keeps room for them.
     - bank clock-tree and routing runs (hold cells counted in ``check-cells``)
   * - DR-17
     - The plan's utilization is not the sign-off figure, which counts the
       SRAMs.
     - serious
     - The plan's definition is the project's own figure, measured by the
       floorplan check.
     - floorplan check (``bank-check``)
   * - DR-18
     - Six or ten ways break the 2:1 outline or the 52%.
     - serious
     - The bank floorplan is drawn for the chosen way count.
     - floorplan check; way-count record in ``runs/``
   * - DR-19
     - The cells setting is three times the estimate with sign-off's factor.
     - minor
     - No change. It is a ceiling against runaway synthesis.
     - none needed
   * - DR-20
     - The latency table left out the top's request stage.
     - minor
     - Requests cross the spine unregistered from the dispatch register.
     - ``test=latency``
   * - DR-21
     - Three top chains gave 1,500 flops a chain against 700 in a bank.
     - minor
     - Eight chains in the top's own logic.
     - ``check-scan``, top floorplan check
   * - DR-22
     - The IR-drop split gave the partition the larger share.
     - minor
     - 0.5% in a bank and 2.5% at the top, fed from bump sites.
     - sign-off drop analysis
   * - DR-23
     - With response credits withheld, a victim's invalidate reaches a
       cluster before the response that installed its line.
     - serious
     - A victim's invalidates wait until every earlier response of its bank
       has left the east pins.
     - protocol model; ``test=races``
   * - DR-24
     - A delayed notice passes a later request of its cluster and decrements
       the region after it is allocated again.
     - serious
     - The mesh delivers a cluster's notice before its later request to the
       region, and a request is never dispatched ahead of an older notice to
       its region.
     - protocol model; ``test=races``
   * - DR-25
     - Tag SRAMs power up with random words, which are taken as entries.
     - serious
     - After every core reset each bank writes a clean invalid entry to every
       set of every way before the west link comes up.
     - ``test=reset_min`` and ``test=reset_mid``, with SRAM models that
       power up with random contents
   * - DR-26
     - The top's drop analysis has no load for the four banks.
     - serious
     - Each bank instance counts its own run's power and its SRAMs' load.
     - sign-off drop analysis at the top
   * - DR-27
     - A reset of one end loses or duplicates link credits.
     - serious
     - Link-up signals in both directions on the west and east edges. A sender
       drops its credits while the link is down, and the receiver returns one
       per free entry after it comes up.
     - ``test=reset_mid``, ``test=basic`` (west peer drop)
   * - DR-28
     - Errors in two ways of a set let an uncorrected tag decide a miss.
     - serious
     - Every erring way is corrected and written back in the one extra pass,
       and each way's corrected tag decides.
     - ``test=ecc``
   * - DR-29
     - The way count was chosen on a count that held taps and an estimate of
       hold cells, which gave 26 SRAMs where the size target asks for 34.
     - serious
     - The placed count leaves physical-only, tree and hold cells out, and
       ``WAYS`` is 8.
     - ``check-cells``; run record "Way count"
   * - DR-30
     - At eight ways each pin channel sent two selected words down into the
       strip, and global routing overflowed at the channel mouths.
     - serious
     - Each channel ORs its own pair of ways behind a kept net, so one word a
       channel crosses.
     - runs b5 to b19 in the run record "Bank at eight ways: floorplan and
       global routing"; all twelve bench runs
   * - DR-31
     - Scan links between flops on different clock leaves need a hold cell
       each (2,827 a bank, 7,671 at the top).
     - moderate
     - The chains are walked again leaf by leaf after the clock tree.
     - run records "Bank hold cells" and "Top: repair buffers, hold cells
       and global-route overflow"; ``check-scan``
   * - DR-32
     - The top's grid stacked M5 straps straight to the M8 mesh over the
       victim store, leaving M6 pads wider than the deck allows.
     - serious
     - The victim store's grid climbs its own M6 and M7 straps.
     - sign-off ``drc`` of the top
   * - DR-33
     - The respin's notice hold needed nets that A0's synthesis does not
       keep, and 32 gates against a budget of 30.
     - serious
     - A0 keeps the table's match OR, dependence source, waits and alloc
       terms, the bank keeps ``count_saturating``, and ``STATUS`` bit 2 is
       wired to the banks' ``spare_out[0]``.
     - run record "B0 function"; the B0 bench and its failing run on A0
   * - DR-34
     - Sign-off read the bank's input hold paths up to 16 ps worse than the
       flow.
     - moderate
     - Repair keeps 20 ps more on the bank's input paths.
     - run record "Bank sign-off at eight ways"
   * - DR-35
     - The layout tool's repair cured crosstalk on the top's nets into and
       over the banks, which no limit asks for, with 7,217 buffers.
     - moderate
     - The cures are turned off at the top.
     - run record "Top: repair buffers, hold cells and global-route
       overflow"
   * - DR-36
     - Layout removed A0's unread hook nets (the table's match OR and five of
       its search results) and repair merged eight bits of the dependence
       source into the gates behind them, so the top's B0 had nothing to
       rewire, and on a trial top whose hooks survived, B0 missed setup by
       218 ps on an unsized OR and cover-grid spares up to 53 um away.
     - serious
     - The search results are kept nets, the top's layout holds the hook
       drivers across dead-logic removal and the 37 rewired nets from the
       floorplan on, a flow-only max delay times the OR, and 17 reserve
       spares stand beside the gates that B0 replaces.
     - run record "Respin B0: the metal-only change on spares" (top run s16
       and its B0); ``make b0-slice-equiv``
