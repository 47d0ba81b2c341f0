=============================
Rhodolite-OCC model checking
=============================

Two protocols of the block are checked in Murphi before their RTL is written.
The bank pipeline reads and writes a band word over several cycles, with a bypass between them.
The configuration commit crosses from ``hclk`` to ``core_clk`` with a four-phase handshake and survives a reset of either side.
Both models are in ``model/murphi`` and run with ``make model``, which needs the Debian package ``rumur`` and fails if it is missing.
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

Results
=======

Both models pass.
Run times are with two threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
   * - bank pipeline
     - 14,410,274
     - 32,119,764
     - 187 to 189 s (limit 300 s)
   * - configuration commit
     - 104,476
     - 525,537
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

The bank model found three faults in the band rules, and the commit model two in the crossing.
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
