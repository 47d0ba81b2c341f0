=============================
Rhodolite-OCC model checking
=============================

Two protocols of the block are checked in Murphi before their RTL is written.
The bank pipeline reads and writes a band word over several cycles, with a bypass between them.
The configuration commit crosses from ``hclk`` to ``core_clk`` with a four-phase handshake and survives a reset of either side.
The four-bank derivative (``rhodolite_occ4``) changes the bank pipeline, so its schedule has a model of its own, and the eye-pixel FIFO in front of its splat has another.
All four models are in ``model/murphi`` and run with ``make model``, which needs the Debian package ``rumur`` and fails if it is missing.
CI does not run them.
``make model-seeds`` runs every seeded fault listed below and fails unless each one breaks its model on the named property.

Bank pipeline
=============

``bank_pipeline.m`` follows one row group cycle by cycle, with the phase counter of the *Rhodolite-OCC specification*.
Every physical row of the scaled band sits in row group 0, so all four slots of the group's two banks are exercised: splat read in phase 0, merge and write-back in phase 1, retire read in phase 2 and retire clear in phase 3.
A request leaves the splat in phase 0, spends one round in the crossbar and is read when it arrives, so its write-back comes five cycles after arrival.
The merge takes the one pending write when the address matches and otherwise samples the SRAM read data, which is unknown after a cycle without a read.
After each core reset the banks hold whatever they had (every lane holds 1 at power-up), and the sweep writes zeros before the first frame is armed.

The band control is the one in the specification, scaled down:

* the window of source row ``s`` is ``b(s)`` to ``b(s) + ROWS - 2``, and ``b`` stays the same or grows by one for each row;
* a frame's rows and ``b(0)`` are chosen when the frame is armed, so frames with different ``FRAME_ROWS`` follow one another and ``Q`` is not a multiple of the band;
* admission, the retire order, the final-row rule and the frame boundary are as described under *Band, window and roll*, with the changes listed in `Decisions`_;
* the retire may stall in any round, which stands for back-pressure on alpha.

.. list-table:: Size of the bank model
   :header-rows: 1

   * - item
     - model
     - design
   * - physical rows in the band
     - 2 (window of 1 row)
     - 16 (window of 15 rows)
   * - banks
     - 2 (one row group)
     - 8
   * - lanes per word, words per row
     - 2, 2
     - 8, 128
   * - footprint row
     - 1 or 2 lanes, either word or both
     - 2 to 4 lanes
   * - splat depths
     - 1 and 2, with 0 as empty
     - 16 bits
   * - source pixels per source row
     - 1
     - 1024
   * - ``FRAME_ROWS``, ``b(0)``
     - 2 or 3, -1 to 4
     - 16 to 1024, -2048 to 2047
   * - core resets after power-up
     - 1, at any cycle
     - any

The model checks:

* ownership: each bank port is used at most once a cycle, and the merge never samples a read that did not happen;
* data: each retired word equals the minimum of the splats that reached its row since the row was last cleared, with zero as empty;
* order: no splat reaches a row that has been retired, or a physical row whose previous global row is not yet retired, and the retire never reads a row with a request in flight to it;
* progress: whenever the pipeline is empty, the input can be admitted or the retire can read.

Progress is an invariant and not a liveness property, because the liveness proof did not finish in five minutes.
Admission depends only on the retire pointer, so a drained state in which neither side may move is exactly a deadlock, and every other state drains in a few rounds.

Configuration commit
====================

``config_commit.m`` models the messages of *Crossings* and *Configuration* as levels seen through synchronizers, with any delay: the request from the fabric, the acknowledge and the reload level from the core.
Software writes the registers with one of two values and writes ``CONTROL.COMMIT`` up to twice.
Each side may be reset twice at any step, and ``hresetn`` reaches the core half of the crossing through its own synchronizer, later than the fabric half.
Each reset lasts until the other half has seen it, as the minimum lengths in *Resets* require.
The core arms its first frame when the sweep is done and a transfer has arrived, and arms each later frame when the previous frame's last pixel is accepted.
An acknowledge that the fabric sees while it is idle is an error.

The model checks:

* no frame is armed with a configuration that was sampled while it changed;
* the first frame after a core reset uses the committed copy as it was at that reset or a later commit, never an older commit or uncommitted registers;
* the output side of a frame uses the configuration that its input side was armed with;
* progress, as liveness: the core always gets a configuration, a frame is always armed again, and every commit ends.

Commits are limited so that a lost reload cannot be hidden by a later commit.

Bank pipeline at four banks
===========================

``bank4_pipeline.m`` follows one bank of the four-bank derivative cycle by cycle, with the schedule of *Four-bank derivative* in the *Rhodolite-OCC specification*.
Every physical row of the scaled band sits in bank 0, so the bank sees every kind of round.
The splat takes an eye pixel from the FIFO at each round start and sends its row to the bank through the crossbar, which delays it by four cycles.
The bank reads word A in slot 0, merges it in slot 1 while the previous request's last word is written back, and in a six-cycle round writes A back in slot 2, reads word B in slot 3 and merges it in slot 4.
The retire reads one word of the oldest row in slot 2 of a four-cycle round or slot 4 of a six-cycle round, and clears it in the next slot.
The merge of word A takes the pending word when its valid bit is set and the addresses match, and otherwise samples the SRAM read data, which is unknown after a cycle without a read.

The columns of a footprint row and its depth are chosen where the request reaches the bank, from a start column of -1 to 3 for a row of two columns, so rows are clipped at both frame edges.
A round is six cycles long when the clipped columns lie in two words.
All rows of a footprint have the same columns, so a request in a six-cycle round always has two words.
A pixel without a row in this bank may still take a six-cycle round for a row that crosses in another bank, so the bank sees rounds of four and six cycles in every order, with and without its own request.
The reprojection delivers one pixel per four cycles on a free-running phase into a FIFO of two entries, and the depth input accepts a pixel only while the FIFO entries and the pixel in the reprojection leave an entry free.
The band rules are those confirmed by ``bank_pipeline.m``, with the FIFO counted as in flight, and the first pixel of a frame waits for an empty reprojection and FIFO.

.. list-table:: Size of the four-bank model
   :header-rows: 1

   * - item
     - model
     - design
   * - physical rows in the band
     - 2 (window of 1 row), in one bank
     - 16 (window of 15 rows), 4 in each bank
   * - banks
     - 1
     - 4
   * - lanes per word, words per row
     - 2, 2
     - 16, 64
   * - footprint row
     - 2 columns from -1 to 3, clipped to 1 or 2 lanes
     - 2 to 4 columns
   * - splat depths
     - 1, with 0 as empty
     - 16 bits
   * - reprojection, FIFO
     - 1 pixel, 2 entries
     - 5 pixels, 6 entries
   * - source pixels per source row
     - 1
     - 1024
   * - ``FRAME_ROWS``, ``b(0)``
     - 2 or 3, -1 to 4
     - 16 to 1024, -2048 to 2047
   * - core resets
     - none after power-up (SRAM words start at 1)
     - any

The model checks:

* ownership: each bank port is used at most once a cycle, a request reaches the bank only in slot 0 of its round, the merge never samples a read that did not happen, a merged word never meets a pending word that is not written back, and word B is never read while a write to its word is pending;
* data: each retired word equals the minimum of the splats that reached it since it was last cleared, and every write-back comes at most five cycles after its read;
* order: no splat reaches a row whose retire has started or a physical row whose previous global row is not retired, the retire never reads a row with a pixel in flight to it (FIFO included), and no eye pixel reaches a full FIFO;
* round length: a six-cycle round is taken only for a footprint row whose clipped columns lie in two words;
* progress: whenever the pipeline is empty, the input can be admitted or the retire can read.

Eye-pixel FIFO
==============

``bank4_fifo.m`` checks the FIFO of the four-bank derivative at its design size, without the band.
The depth input decides in phase 3 of the free-running phase counter, its pixel enters the reprojection in phase 0 and leaves it 20 cycles later into the FIFO.
The splat takes the FIFO's head at each round start, and the pixel it takes crosses a word boundary or not, which makes the round six or four cycles long.
The ISP offers a pixel in any round and keeps offering a refused one.

The model checks:

* no pixel reaches a full FIFO, so none is lost;
* the depth input is refused only while the FIFO holds pixels that a six-cycle round has delayed, that is, never after the FIFO last ran dry with only four-cycle rounds since.

The second property is the throughput of one pixel per four cycles in the absence of crossings.

Results
=======

All four models pass.
Run times are with two threads and unpacked states (``--pack-state off``), which take the eight-bank model from about 240 s to 105 to 123 s on the same machine.
The whole ``make model`` took 126 s and 147 s in two runs, compilation included.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
   * - bank pipeline
     - 14,410,274
     - 32,119,764
     - 105 to 123 s (limit 300 s)
   * - configuration commit
     - 104,476
     - 525,537
     - 1 s
   * - bank pipeline at four banks
     - 2,107,399
     - 2,794,521
     - 13 s
   * - eye-pixel FIFO
     - 2,568
     - 3,536
     - under 1 s

Each seeded fault makes its model fail on the property given.

.. list-table::
   :header-rows: 1

   * - model
     - seeded fault
     - failing property
     - trace
   * - bank
     - no bypass
     - retired word differs from the minimum of its splats
     - 1.7 M states
   * - bank
     - write-back four cycles after the read (``WRITE_CYCLE`` 0)
     - bank port used twice in one cycle
     - 58,476 states
   * - bank
     - no sweep after reset
     - retired word differs (stale 1 in an empty row)
     - 38 states
   * - bank
     - no retire clear
     - retired word differs (old frame's depth in a new row)
     - 1.9 M states
   * - bank
     - retire does not wait for the writes of earlier rows
     - retire read of a row with a splat in flight
     - 151 states
   * - bank
     - retire rule as first written
     - input or retire can move
     - 11 states
   * - bank
     - admission without the ``FRAME_ROWS + 1`` cap
     - input or retire can move
     - 120 states
   * - bank
     - admission bound ``b(s) - 2`` instead of ``b(s) - 1``
     - splat to a physical row whose old row is not retired
     - 1,135 states
   * - bank
     - no wait at a frame's last source row
     - retire is more than one frame behind the input
     - 81,206 states
   * - commit
     - ``hresetn`` clears the register that the core samples
     - frame armed with a configuration sampled while it changed
     - 908 states
   * - commit
     - ``hresetn``'s core copy clears the reload level
     - liveness: core holds a configuration
     - 93,798 states
   * - commit
     - resets shorter than the other half's synchronizer
     - acknowledge while the fabric is idle
     - 788 states
   * - commit
     - second commit copied at once instead of held
     - frame armed with a configuration sampled while it changed
     - 2,306 states
   * - commit
     - output side loaded from the pending configuration when the frame reaches it
     - output side uses another configuration than its input side
     - 2,520 states
   * - four-bank
     - no bypass
     - retired word differs from the minimum of its splats
     - 127,227 states
   * - four-bank
     - six-cycle round of the first plan: B read in slot 2, retire in slots 3 and 4, A written back in slot 5 (``FIRST_ORDER``)
     - merged word meets a pending word that is not written back
     - 6,993 states
   * - four-bank
     - retire read in slot 2 of a six-cycle round
     - bank port used twice in one cycle
     - 711,287 states
   * - four-bank
     - round counter advanced by four after a six-cycle round
     - request reaches its bank outside slot 0
     - 484 states
   * - four-bank
     - crossing decided on the unclipped columns
     - six-cycle round for a footprint row in one word
     - 555 states
   * - four-bank
     - bypass compare on the address alone, without the pending valid bit
     - retired word differs from the minimum of its splats
     - 384,619 states
   * - four-bank
     - frame start does not wait for an empty FIFO
     - a pixel of two frames back is still in flight
     - 1.2 M states
   * - four-bank
     - no retire clear
     - retired word differs from the minimum of its splats
     - 777,353 states
   * - FIFO
     - depth input counts the FIFO entries but not the pixels in the reprojection
     - eye pixel reaches a full FIFO
     - 5,331 states
   * - FIFO
     - no pass-through, the splat reads before the write of the same cycle
     - depth input refused without a six-cycle round
     - 319 states
   * - FIFO
     - five entries
     - depth input refused without a six-cycle round
     - 159 states
   * - FIFO
     - round counter started at any phase of the phase counter
     - depth input refused without a six-cycle round
     - 1,183 states

The bank model found three faults in the band rules, and the commit model two in the crossing.
The four-bank model confirmed the reviewed six-cycle round and settled the points listed below, and the FIFO model found that the round counter must keep step with the phase counter.
They are written up as decisions below and have been fixed in the models.

Decisions
=========

These points are not settled by the specification, or it settles them differently.
Each is a proposed change to *Band, window and roll* or *Configuration*.

Band and retire
---------------

* **Retire at a frame start.**
  The retire rule lets a row go when "the input has started source row ``s``" with ``e < b(s)``.
  With ``b(0) >= 2`` the admission of row 0 needs row ``Q + b(0) - 2 >= Q`` retired, and that row can only go after row 0 has started, so the first frame after reset and every frame after it hang.
  The models use this rule instead: a row ``G = Q + e`` of the input frame may be retired when ``e < FRAME_ROWS``, ``e < b(s)`` for the next source row ``s`` that the input will accept (row 0 as soon as the frame is armed), and every splat of rows before ``s`` has been written back.
  This is also what *Frames* describes for the leading rows of frame ``N + 1``.
* **Retire never passes the input frame.**
  With the cap, ``b(s)`` may exceed ``FRAME_ROWS``, so the bound ``e < FRAME_ROWS`` must be stated.
  The rows of frame ``N + 1`` are retired only under frame ``N + 1``'s own rules, once it is armed.
* **Retire at most one frame behind.**
  When ``b`` stays at or below zero for a whole frame (``BAND_SLOPE`` 0 with a negative ``BAND_BASE``) and alpha is held off, admission lets the input finish frame ``N + 1`` while the retire is still in frame ``N``.
  The retire would then need the row count and gain of three frames.
  The models add one admission condition: the first pixel of a frame's last source row is accepted only when every row of the previous frame has been retired.
  With the reset values (``BAND_BASE`` -7, ``BAND_SLOPE`` 1.0) this condition already holds, so it never stalls.
  The retire then keeps the configuration of at most two frames, its own and the input's.
  The RTL settles this differently: the retire takes a frame's fields from a two-entry queue when it starts the frame, and the input holds a frame's last pixel while that queue is full, so the retire holds at most three frames' fields and the input may be two frames ahead.
  The model's stricter condition is therefore not in the specification, and the bench checks the RTL's rule (run ``rows``, frames 0 to 2).
* **Admission bound and cap are exact.**
  ``Q + min(b(s), FRAME_ROWS + 1) - 1`` is confirmed.
  One row less lets a splat land in a physical row that the retire has not cleared, and dropping the cap deadlocks a window below the frame.

Bank engine
-----------

The four slots, the five-cycle write-back, the single pending entry and its address-qualified bypass are confirmed as specified.
The pending entry has a valid bit for each bank, because a footprint row may touch only one word of the pair.
A bank without mask bits neither reads nor writes, so its read data is unknown in the next cycle and the merge must not sample it.
Neither the sweep, the retire nor the splat ever meets another user on a port, provided the first frame is armed only after the last sweep write.

Four-bank bank engine
---------------------

The reviewed six-cycle round is confirmed: only the last word of a bank's previous request is ever pending at a read of word A, and nothing is pending at a read of word B.
With the first plan's order word B is merged while word A still waits, which needs a second pending word.
The model also settled these points, which *Four-bank derivative* in the specification now states:

* **Pending valid bit.**
  At eight banks a word is pending for a fixed four cycles after its merge.
  At four banks that depends on the previous round, so the pending word has a valid bit, set by the merge and cleared by the write-back, and the bypass compare is qualified by it.
  Without it a bank that idles keeps the address and data of its last write-back, and after that row is retired and cleared a later request to the same address merges the old lanes back in.
* **No compare for word B.**
  Word A of a six-cycle round is written back in slot 2, before word B is read.
* **Word count from the round.**
  All rows of a footprint share its columns, so a six-cycle round has two words in every request and a four-cycle round one.
* **Round length to every bank.**
  A bank's write-back, retire read and retire clear slots depend on the round length also when it has no request, so the round start and its length reach every bank in its slot 0.
  A splat that advanced the round counter by four after a six-cycle round would send the next request into slot 4.
* **Retire slot.**
  In a six-cycle round the retire reads in slot 4 and clears in slot 5, as reviewed, because slot 2 holds the write-back of word A.
* **Frame start and the FIFO.**
  The first pixel of a frame waits until the reprojection, the FIFO and the splat hold no pixel of the previous frame.

Eye-pixel FIFO
--------------

* The depth input counts the pixels in the reprojection with the FIFO entries, and a pixel written into the FIFO can leave it in the same cycle.
  Six entries are then exactly enough for one pixel per four cycles behind the five pixels of the reprojection, and seven are needed without the pass-through.
* The round counter starts with the phase counter at the core reset, so rounds start only in phases 0 and 2.
  A round that starts in phase 3 takes the FIFO's head in the cycle of the credit decision, which still counts it, and the input is refused at the full rate with no crossing.

Configuration
-------------

* **Transfer register without reset.**
  If the committed copy drives the crossing and ``hresetn`` clears it, the core can still see the old request through its synchronizer and capture a word that is changing.
  The models use a separate transfer register, loaded from the committed copy when a transfer starts and never reset, so the data is stable whenever the core can see the request.
  ``hresetn`` still clears the committed copy, so a later core reset loads the reset values.
* **Reload level from ``config_loaded``.**
  The reload request is the inverse of ``config_loaded``, a register of the core's configuration and not of the crossing.
  Otherwise a core reset followed by ``hresetn`` clears the request, and the core waits until software commits again.
* **``hresetn`` alone leaves the core's configuration as it is.**
  The core keeps its pending configuration and the frames in flight.
  If the core captured a transfer just before ``hresetn`` reached it, it keeps that one.
* **A reload may be answered twice.**
  The fabric can still see the reload level high after it has answered it, and sends the committed copy again.
  This is harmless, because the core takes a transfer in any state.
  We propose that a reload transfer does not set ``CONTROL.COMMIT`` or ``COMMIT_DONE``, and that a commit written during one is held like a commit written during a commit.
* **Reset lengths.**
  Each reset must last until the other half has seen it.
  For the core reset that means the fabric has seen the acknowledge fall, and for ``hresetn`` that the core half has been cleared.
  The minimum lengths in *Resets* already cover this.

Bench cases from the counterexamples
====================================

Each counterexample becomes a testbench case.
Every case checks alpha against the reference model and reads the counters afterwards.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - nearer splat first
     - Two source pixels in consecutive rounds whose footprints cover the same eye pixel, the first with the smaller depth.
     - The retired pixel holds the smaller depth, so the second read took the bypass.
   * - bypass keeps other lanes
     - Consecutive pixels whose footprint rows fall in one word at different lanes, and then in both words of a pair.
     - Every lane keeps its own minimum.
   * - bypass address
     - Consecutive requests to one bank at different addresses (rows of the same group, one word pair apart).
     - No depth moves to the other address.
   * - stale SRAM after reset
     - SRAMs preloaded with 0x0001 (or a random start), core reset, then a frame with few valid pixels.
     - Every row that no window reached retires as zeros.
   * - row reused after retire
     - Two frames where a physical row gets splats in frame ``N`` and none in frame ``N + 1``.
     - The row of frame ``N + 1`` is empty.
   * - retire behind the last write
     - A splat on row ``b(s)`` from the last pixel of source row ``s``, then row ``s + 1`` with ``b(s + 1) = b(s) + 1``.
     - The retire read of row ``b(s)`` comes after its write-back, and the splat is in the output.
   * - ``BAND_BASE`` of 2 or more
     - ``BAND_BASE`` = 2 (and 100), first frame after a core reset and a later frame.
     - The leading rows go out empty before the first pixel, and the input does not stall for good.
   * - window below the frame
     - ``FRAME_ROWS`` = 16 and ``BAND_BASE`` = 18 or more.
     - Every footprint row is dropped and counted, the frame goes out empty, and the next frame starts.
   * - window edge under back-pressure
     - ``BAND_SLOPE`` = 1.0, footprints on the window's last row ``b(s) + 14`` in every source row, ``alpha_ready`` toggled.
     - No splat lands in a row that still holds the previous global row.
   * - retire far behind
     - ``BAND_BASE`` = -7, ``BAND_SLOPE`` = 0, ``alpha_ready`` low for most of frame ``N + 1``, and frames ``N`` to ``N + 2`` with different ``FRAME_ROWS``.
     - The input waits at frame ``N + 1``'s last source row until frame ``N`` is retired, and the last-row and start-of-frame marks fall on the right rows.
   * - ``hresetn`` after a commit
     - Write the registers, commit, and assert ``hresetn`` in each of the core cycles after the request rises, then release and run a frame.
     - The frame uses either that commit or the configuration the core had before, never a mix, and ``COMMIT_BUSY`` reads 0 after the reset.
   * - ``hresetn`` while the core waits for its reload
     - Core reset, then ``hresetn`` before the reload is answered, with no further commit.
     - The core loads the reset values and ``depth_ready`` rises.
   * - resets at minimum length in each handshake phase
     - Core reset and ``hresetn`` at their minimum lengths, alone and together, starting in each step of a transfer.
     - No hang, ``COMMIT_BUSY`` clears, and the next commit reaches the next frame.
   * - commit during a commit
     - A second commit while the first is in flight, with register writes before and after it.
     - The first frame uses the first commit or the second, never a mix, and the second carries the registers as they were when it started.
   * - gain follows its frame
     - A commit with a new ``GAIN`` that reaches the core after frame ``N + 1`` is armed but before its first pixel reaches the compare unit.
     - Frame ``N + 1`` uses the old gain and frame ``N + 2`` the new one.
   * - core reset between writes and commit
     - Commit, write the registers again without committing, then core reset.
     - The first frame after the reset uses the committed values.
   * - four-bank: bypass in back-to-back four-cycle rounds
     - Two consecutive pixels without a crossing whose footprint rows fall in one 16-pixel word, the first on lanes 4 to 7, the second on lanes 2 to 5 with the smaller depth.
     - Lanes 2 to 7 hold depth, lanes 4 and 5 the smaller one.
   * - four-bank: bypass in every order of rounds
     - Consecutive pixels that hit one word of a bank in the orders 4-4, 4-6, 6-4 and 6-6, the six-cycle rounds from footprints with ``x0 mod 16`` of 14 whose word B is the next pixel's word A.
     - Every lane keeps its minimum.
   * - four-bank: single crossing footprint
     - One valid pixel in a frame, its footprint crossing a word boundary (``x0`` = 16k + 13).
     - Both words of every footprint row are retired with the footprint.
   * - four-bank: retire during crossing rounds
     - ``BAND_SLOPE`` = 1.0 and every footprint crossing, so each group's bank gets crossing requests while one of its rows is retired.
     - No bank port is used twice in a cycle, and the output equals the model's.
   * - four-bank: crossing pixel followed at once
     - A crossing pixel with rows in groups 2 and 3 only, followed in the next round by a pixel with rows in all four groups, at the full input rate.
     - Each request reaches its bank at the start of the bank's round, and the second round starts six cycles after the first.
   * - four-bank: edge footprints
     - Footprints with ``x0`` of -3, -2 and -1 (``S`` = 4), -2 and -1 (``S`` = 3), -1 (``S`` = 2), and 1021 to 1023 at the right edge.
     - Every such round is four cycles long, and nothing lands in a neighbouring row.
   * - four-bank: stale pending word
     - Sparse frames in which a bank's last request writes some lanes of a word, the bank then idles while that row is retired, and its next request hits the same address with other lanes (16 rows later, or in the next frame with ``FRAME_ROWS`` not a multiple of 16).
     - The new row holds only the new footprint.
   * - four-bank: FIFO across a frame boundary
     - Crossing footprints on the last pixels of frame ``N``, so that the FIFO holds pixels at the frame's last transfer, and a commit that changes the thresholds, ``BAND_BASE`` and the matrix for frame ``N + 1``.
     - Frame ``N``'s last pixels use frame ``N``'s configuration, and frame ``N + 1``'s first pixel is accepted only after the FIFO has drained.
   * - four-bank: row reused after retire
     - A physical row splatted in frame ``N`` in words 0 and 63 and in a crossing pair (words 31 and 32), and not in frame ``N + 1``.
     - Frame ``N + 1``'s row goes out empty.
   * - four-bank: long crossing run
     - Every footprint crossing for whole rows, depth offered at one pixel per four cycles.
     - No pixel lost or repeated, 6,000 cycles per 1,000 pixels.
   * - four-bank: full rate without crossings
     - No crossing footprint, depth offered at the full rate from the core reset.
     - One transfer every four cycles inside a row, 4,000 cycles per 1,000 pixels.
   * - four-bank: rate after a crossing
     - One crossing pixel and then rows without a crossing at the full rate, with the crossing pixel at each column of a word in turn.
     - Once the FIFO has drained, one transfer every four cycles again.

What the models leave out
=========================

* The bank model has one row group, so the walk order across groups and the crossbar's parity split for eight banks are not checked.
  Each group has its own banks, ports and pending entry, so the other groups are copies of this one, shifted by their phase.
* It has two physical rows and a one-row window, where the design has 16 and 15.
  Admission and the retire rules are written for a general band and were checked at this size only.
  With three rows the check had passed 39 million states after five minutes and had not finished.
* Splat depths are only 1 and 2, and a footprint row covers at most two lanes.
  The order of two valid depths and both words of a pair are covered, and a wider footprint only sets more mask bits.
* Reprojection takes one round, and the splat issues one request a round.
  The reprojection arithmetic, clipping and the counters are left to the reference model and the testbench.
* The retire reads one word pair a row, and the FIFO reservation, the returned data path and the dilation are not modelled.
* There is one core reset in the bank model, and the commit model has two of each reset and two commits.
* The commit model abstracts time, so every synchronizer delay is possible.
  It does not check the status snapshot crossing or the interrupt bits.
* Progress in the bank model is an invariant on the drained state, not a liveness proof.
* The four-bank model has one bank, so the crossbar's fan-out to four banks, the retire's return register, which collects words from different banks in different cycles, and the walk order across groups are not checked.
* It has one splat depth, so a lane only records whether a splat reached it.
  Any lost, stale or misplaced word still shows as a lane that differs, because the columns of every request are free, and the minimum of two depths is the eight-bank model's and the bench's.
* It has no core reset after power-up.
  A core reset clears every register of the model and leaves only the SRAM, so the power-up with a stale 1 in every lane stands for a reset in any cycle.
  With two depths the run took 104 s alone, which would put ``make model`` near its five minutes.
* Its frames are two or three pixels long, so the FIFO of two entries never fills there.
  The FIFO's fill, credit and rate are checked by ``bank4_fifo.m`` at the design's size, which in turn leaves out the band and the banks.
* A pixel waits in the FIFO only behind an earlier pixel that is not yet written back, or for at most two cycles, so leaving the FIFO out of the retire's in-flight test made no difference at this size.
  The specification still counts it, through the timing of ``final_rows`` from the splat's take of each pixel.
