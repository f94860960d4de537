Wight-DPD interface
===================

Wight-DPD is the predistorter of one laser lane. It takes two 10-bit samples per
core cycle on ``sample_in``, sends two predistorted samples per cycle on
``dac_out`` to the DAC serializer, and takes two 12-bit feedback-ADC
observations per cycle on ``obs_in``. Software controls it over an APB slave
port on its own clock. This page gives what you see at the ports and in the
registers. The number formats and the algorithms behind the figures are in
the Wight-DPD specification.

Ports
-----

Every output is driven by a register. Lane 0 is the earlier sample of a cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 1.125 GHz (888.9 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside
   * - ``sample_in``
     - in
     - 20
     - ``clk``
     - Input samples u, Q0.9; lane 0 in [9:0], lane 1 in [19:10]
   * - ``dac_out``
     - out
     - 20
     - ``clk``
     - Predistorted samples, Q0.9; lane 0 in [9:0], lane 1 in [19:10]
   * - ``obs_in``
     - in
     - 24
     - ``clk``
     - Feedback-ADC observations y, Q0.11; lane 0 in [11:0], lane 1 in [23:12]
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, asynchronous to ``clk``, 200 MHz or slower. It may be
       stopped only while no access is in progress.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, synchronized inside
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``apb_pready`` in a read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - The access was refused and had no effect
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, level, high while an enabled bit of IRQ_STATUS is set
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - 
     - Scan chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     - 
     - Scan chain outputs

Pin placement
-------------

All sample pins are on the south edge, in the order of the front-end interface
block, from west to east:

``sample_in[0]``, ``dac_out[0]``, ``sample_in[1]``, ``dac_out[1]``, and so on
up to ``sample_in[19]``, ``dac_out[19]``, then ``clk``, then ``obs_in[0]`` to
``obs_in[23]``.

That is 65 pins. ``rst_n``, ``pclk``, ``presetn``, the APB pins and the scan
pins are on the west edge. The placed order is checked against this list.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - ``sample_in`` to ``clk``
     - 360 ps input delay, 0 ps minimum
   * - ``dac_out`` from ``clk``
     - 360 ps output delay, 0 ps minimum
   * - ``obs_in`` to ``clk``
     - 400 ps input delay, 0 ps minimum
   * - APB pins to and from ``pclk``
     - 2.0 ns input and output delay
   * - ``rst_n``, ``presetn``
     - asynchronous
   * - ``scan_en`` to ``clk`` and ``pclk``
     - changes with both clocks stopped, at least 11 core periods (9.78 ns)
       before the next clock edge
   * - ``scan_in`` to, ``scan_out`` from the shift clock
     - a fifth of the 10 ns shift period

Sample timing
-------------

A pair driven on ``sample_in`` in core cycle c is held in the input register in
cycle c + 1 and appears on ``dac_out`` in cycle c + 12. The forward latency
from input register to output register is therefore 11 cycles. The forward
path never stalls.

After a core reset, ``dac_out`` is 0 until the first pair driven after the
reset reaches it, and the tap line starts from zero history.

The frame counter counts core cycles modulo 1,024 and is 0 in the first cycle
after the core leaves reset (frame cycle 0). If ``rst_n`` is sampled high
first at clock edge E1, frame cycle 0 is the cycle that starts at edge E1 + 1.
A pair driven in frame cycle c is held in the input register in frame cycle
c + 1. A frame boundary is the start of frame cycle 0.

Coefficient swap
----------------

The active coefficient bank loads the shadow bank at a frame boundary when a
swap is pending. The new set is used from the input pair held in the input
register in frame cycle 1,018 of the frame before the boundary. Every output
sample is computed with one set.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 32 ``clk`` cycles and 4 ``pclk`` cycles, with both clocks running
     - Every core register takes its reset value: coefficients back to the
       identity, sequencer idle, flags and interrupts cleared. SRAM contents
       are kept, except that the running-sum row of a correlation pass cut by
       the reset is undefined, as after ABORT. An APB access that the reset cuts
       before its commit point is refused: it ends with ``apb_pslverr`` and
       has no effect. One that reached its commit point completes normally,
       with the data read before the reset. Accesses during the reset, and
       until the reset status has crossed to ``pclk``, are refused.
   * - ``presetn`` alone
     - 4 ``pclk`` cycles, with ``pclk`` running
     - The APB bridge returns to idle. Because the bridge is reset through
       its synchronizer, it runs on for up to four ``pclk`` edges after
       ``presetn`` falls, and an access can still complete in that time, by
       the rules below. ``apb_irq`` is low while the bridge is in reset, and
       from the fourth ``pclk`` edge that samples ``presetn`` high it shows
       the core's pending, enabled interrupts again. Otherwise the access in
       progress gets no completion. The core is untouched: an access whose
       request the bridge had raised completes there as if it had been
       answered (it takes effect, or is refused, by the rules below), and its
       result is dropped; one whose request was not yet raised has no effect.
       The first access after the reset waits until the previous handshake
       has returned to zero.
   * - both
     - both of the above
     - Both of the above. The two may be released in any order.

``sample_in`` and ``obs_in`` are ignored while the core is in reset.

An APB access whose setup phase the bridge samples from 4 ``clk`` cycles and
2 ``pclk`` cycles after ``rst_n`` falls, until the reset status has crossed
back (4 ``pclk`` cycles after the core leaves reset at most), is refused by
the bridge after one wait state, or after up to three if it is the first
access after ``presetn``. One taken up earlier in a core reset can
instead be refused by the core, with the wait states of the handshake. After
``presetn``, the bridge leaves its own reset at the third ``pclk`` edge that
samples ``presetn`` high, and takes up an access from the fifth such edge on,
once its synchronizers show the core's reset status. An access held back by
``presetn`` is therefore judged by the status at that time. An access that
meets either edge of a core reset can be refused or accepted, and its
completion says which: it ends with ``apb_pslverr`` exactly when it was
refused, a refused access has no effect, and an accepted write has taken
effect to its commit point (section Access completion and commit points).
This holds for a core reset, a ``presetn`` reset or both, in any cycle of the
access. The first access after ``presetn`` alone is held with wait states and
completes normally.

The loop delay to set is D = L + 12, where L is the delay in cycles from
``dac_out`` to ``obs_in`` outside the block, because an input pair reaches
``dac_out`` 11 cycles after the input register and the observation spends one
cycle in its own input register.

Registers
---------

Addresses are byte offsets. Reserved bits read 0 and are ignored on write.
Write them as 0, because a later release may give them a meaning, as release
1.2 does with CONFIG bit 10.
``K`` is the number of basis terms, 3 x ``MEMORY_DEPTH`` (9).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5744_0103, and 0x5744_0303 in release 1.2
     - [31:16] 0x5744, [15:8] version (1, and 3 in release 1.2),
       [7:0] ``MEMORY_DEPTH``
   * - 0x004
     - CONFIG
     - RW
     - 0
     - [2:0] STEP_SHIFT k, [7:4] BATCH (captures per adaptation minus 1),
       [8] KEEP, [9] ACCUMULATE_ONLY, [10] NARROWBAND (in release 1.2,
       reserved in the others)
   * - 0x008
     - GAIN
     - RW
     - 0x400
     - [11:0] g, unsigned Q2.10
   * - 0x00C
     - DELAY
     - RW
     - 0
     - [2:0] FINE, [8:3] COARSE; together the loop delay D = 8 x COARSE + FINE
   * - 0x010
     - COMMAND
     - WO
     - 
     - [0] START, [1] ABORT, [2] SWAP, [3] CLEAR_SUMS; reads 0
   * - 0x014
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] SWAP_PENDING, [2] SINGULAR, [3] ABORTED, [4] SATURATED,
       [11:8] PHASE
   * - 0x018
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, [1] ERROR
   * - 0x01C
     - IRQ_ENABLE
     - RW
     - 0
     - [0] DONE, [1] ERROR
   * - 0x020
     - ADAPT_CYCLES
     - RO
     - 0
     - [15:0] capture end to swap of the last adaptation that swapped,
       saturating at 65,535
   * - 0x040 + 4i
     - SHADOW[i], i < K
     - RW
     - identity
     - [13:0] shadow coefficient i, Q2.11; reads sign-extended. The
       addresses with i from K to 15 are unmapped.
   * - 0x080 + 4i
     - ACTIVE[i], i < K
     - RO
     - identity
     - [13:0] active coefficient i, Q2.11; reads sign-extended. The
       addresses with i from K to 15 are unmapped.
   * - 0x400 + 8n
     - SUM_LO[n], n < K(K + 1)
     - RW
     - 
     - [31:0] bits 31:0 of running sum n
   * - 0x404 + 8n
     - SUM_HI[n], n < K(K + 1)
     - RW
     - 
     - [7:0] bits 39:32 of running sum n; reads sign-extended. The SUM_LO
       and SUM_HI addresses with n from K(K + 1) to 127 are unmapped.

The identity set has coefficient 0 at 2,048 (1.0) and all others at 0.
Coefficient i multiplies basis term i, where i = f x ``MEMORY_DEPTH`` + t for
basis function f (0 for x, 1 for x|x|, 2 for x^3) at tap t (0 for the current
sample, t for the sample t places earlier).

Running sum n is row n / (K + 1), column n mod (K + 1) of the augmented
matrix [R | r]. A write to SUM_LO[n] only stores the low word in a staging
register. A write to SUM_HI[n] writes the high byte and the staged low word to
sum n in one step. Running sums have no reset value.

PHASE reads 0 idle, 1 capture, 2 correlation passes, 3 solver load,
4 triangularization, 5 back-substitution, 6 update, 7 waiting for the swap,
8 clearing the running sums. PHASE reads 0 exactly when BUSY is clear, which
includes the time in which an aborted capture runs on.

The version in ID tells software which rules apply. Releases 1.0.1 to 1.1.2
read version 1, and release 1.2 reads version 3 (version 2 is not used).
Software that reads version 1 must allow for release 1.0.1's exception to the
completion rule, in which an APB write whose acknowledge meets a core reset
can take effect and still end with ``apb_pslverr``. Version 3 means the
completion rule of section Access completion and commit points without
exception, and the NARROWBAND bit.

In every release before 1.1.2, release 1.2 included, a START that the core
takes while an aborted capture still runs waits in PHASE 1 until a core
reset. The version does not tell release 1.1.2 apart, so software that must
also run on those releases waits 2,600 ``clk`` cycles (2.4 us) after an ABORT
in phase 1 before it writes START. The aborted capture has ended by then,
since it ends at most 2,048 + D + 2 cycles after the ABORT.

NARROWBAND turns off the solver's tone test (the second singular threshold)
for an adaptation that starts with it set, so that narrowband input can
adapt. The other singular tests still apply. The Wight-DPD specification,
section Singular test, gives the step shift to use with it and the hazard
that it opens on single tones.

Commands
--------

A write to COMMAND sets exactly one of bits 3:0. Bits 31:4 are reserved and
ignored. A write with more than one of bits 3:0 set is refused, and a write
with none of them set (0x10, for example) has no effect.

START
  Copies CONFIG (NARROWBAND included, in release 1.2), GAIN and DELAY into
  working registers and starts an adaptation: BATCH + 1 captures, each
  followed by K correlation passes, then the solve, the update and the swap.
  Clears SINGULAR, ABORTED and SATURATED. With ACCUMULATE_ONLY set, the
  adaptation ends after the last pass.
ABORT
  Stops a running adaptation before its update step. The sums of completed
  passes stay in the running-sum memory, the coefficients are kept, and
  ABORTED and ERROR are set. The row of the pass in progress keeps its old
  sums when the ABORT comes before the pass writes them back (from its cycle
  2,060 of 2,072), and is undefined when it comes during that write-back,
  which it leaves partly written. BUSY is clear by
  the first STATUS read after the ABORT. An ABORT in phase 1 lets the capture
  that it meets run on to its end without effect, also one still waiting for
  its frame boundary, and a START in that time waits for it and then runs as
  usual. A START that is itself still waiting for an older aborted capture
  has no capture of its own yet, so an ABORT then leaves only the older one
  running. Once the update has begun, ABORT has no effect and sets no flag,
  and the adaptation completes. During CLEAR_SUMS, ABORT has no effect and
  sets no flag.
SWAP
  Requests a swap of the shadow bank into the active bank at the next frame
  boundary. SWAP_PENDING is set until the swap. After an APB-requested swap,
  the solver's Q2.18 copy of the coefficients is reloaded from the new active
  set with zero low bits.
CLEAR_SUMS
  Writes zero to every running sum. BUSY is set, with PHASE 8, for
  K(K + 1) + 4 cycles. It sets no IRQ_STATUS bit, so poll BUSY.

An adaptation ends with DONE set in IRQ_STATUS when its swap has taken place
(or after its last pass with ACCUMULATE_ONLY), and with ERROR set when it stops
on a singular matrix or on ABORT. BUSY and PHASE clear at the edge that ends
the adaptation, and the IRQ_STATUS bit is set one edge later. For an
adaptation that swaps, that is the edge that ends frame cycle 0 after the swap,
which also updates ADAPT_CYCLES. In that frame cycle 0, STATUS still reads
BUSY with PHASE 7, while SWAP_PENDING is already clear. ADAPT_CYCLES is
updated by every adaptation that swaps.

Access rules
------------

A refused access completes with ``apb_pslverr`` and has no effect. Every case
in which two requests meet on one register, memory or bank is listed here.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Any access whose setup phase the bridge samples from 4 ``clk``
       cycles and 2 ``pclk`` cycles after ``rst_n`` falls, until the core's
       reset status has crossed back to ``pclk``
     - Refused by the bridge itself, with no handshake. The access ends
       after one wait state (``apb_pready`` is low in the first cycle of the
       access phase and high in the second), or after up to three for the
       first access after ``presetn``, which the bridge holds until its
       synchronizers settle (section Resets). One taken up earlier in a core
       reset can instead be refused by the core, with the wait states of the
       handshake
   * - Unmapped address, or a write to an RO register
     - Refused
   * - Write to SHADOW while BUSY
     - Refused, so the solver's update and APB never write the shadow bank
       together
   * - Write to SHADOW while SWAP_PENDING
     - Refused, so the set that was committed with SWAP goes live unchanged.
       A write in the cycle after the swap is accepted
   * - SWAP while BUSY
     - Refused
   * - SWAP while SWAP_PENDING and idle
     - Accepted; one swap takes place
   * - START while BUSY
     - Refused
   * - START while SWAP_PENDING and idle
     - Accepted; the pending swap takes place at the next boundary
   * - ABORT while idle
     - Accepted, no effect
   * - CLEAR_SUMS while BUSY
     - Refused
   * - SUM_LO or SUM_HI, read or write, while BUSY
     - Refused
   * - CONFIG, GAIN or DELAY written while BUSY
     - Accepted; the running adaptation keeps the values copied at its START
   * - IRQ_STATUS cleared in the cycle in which the core sets the same bit
     - The bit stays set
   * - ACTIVE read during its swap
     - One whole value, from before or after the swap; a read of several
       coefficients can span a swap, so poll SWAP_PENDING first
   * - Back-to-back accesses with no idle cycle
     - All complete; the bridge inserts wait states until the previous
       handshake has returned to zero
   * - Any access cut by a core reset before its commit point
     - Refused

Access completion and commit points
-----------------------------------

An access ends with ``apb_pslverr`` exactly when it was refused. A refused
access has no effect, and an accepted write takes effect. Accepted accesses
that change nothing still end without an error: reads, a COMMAND write with
none of bits 3:0 set, ABORT while idle, SWAP while SWAP_PENDING is set.
Refused means refused by the access rules above, or cut by a core reset
before its commit point.

The commit point of an access is the ``clk`` edge at which it takes effect.
The core raises its acknowledge at that edge and never before, and answers
every request exactly once: at the commit point, or, if a core reset comes
first, with a refusal. The acknowledge and the request synchronizer in the
core take no core reset, so an acknowledge raised at the commit point reaches
the bridge whatever reset follows, and a request that was answered is not run
again when the core leaves reset. Once the bridge has raised a request, only
the core's answer ends the access.

Edges count from the edge at which the core takes the request, loading its
address and data: the first edge at which the synchronized request is high
(edge 0). A core reset "at" an edge means that the
synchronized core reset is low at that edge.

.. list-table::
   :header-rows: 1

   * - Target
     - Commit point
     - A core reset at the commit edge
   * - Register write (CONFIG, GAIN, DELAY, IRQ_ENABLE, IRQ_STATUS)
     - Edge 2, which writes the register
     - Wins: the access is refused and the register takes its reset value
   * - Register read, and any access refused by the rules
     - Edge 2, which loads the read data or the error
     - Wins: refused
   * - SHADOW[i] write
     - Edge 3, which writes the shadow bank
     - Wins: refused, and the bank holds the identity set
   * - SUM_LO[n] write
     - Edge 2, which writes the staging word
     - Does not stop it: the staging word has no reset, so the write commits
   * - SUM_HI[n] write
     - Edge 2, which writes the high byte and the staged low word to running
       sum n
     - Does not stop it: the running-sum memory has no reset, so the write
       commits
   * - SUM_LO[n] or SUM_HI[n] read
     - Edge 4, which loads the read data
     - Wins: refused
   * - START, ABORT, SWAP
     - Edge 3, at which the sequencer or the coefficient bank takes the
       command (BUSY, ABORTED or SWAP_PENDING change there)
     - Wins: refused, and the command has no effect
   * - COMMAND write with none of bits 3:0 set, ABORT while idle, SWAP
       while SWAP_PENDING
     - Edge 3; nothing changes there
     - Wins: refused
   * - CLEAR_SUMS
     - Edge 5, its first running-sum write (sum 0); the sequencer takes it
       at edge 3
     - Does not stop it: sum 0 is cleared and the command commits

A core reset at an edge before the commit point refuses the access at that
edge. A core reset that cuts CLEAR_SUMS after its commit point leaves sums 0
to m - 1 cleared, for some m of at least 1 (one sum a cycle in index order),
and the rest as they were: a running-sum write in the cycle of the reset
still takes place. Reset values and the effect of a core reset on everything
else are in section Resets.
