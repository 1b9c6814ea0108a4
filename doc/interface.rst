Interface
=========

This manual gives what is seen at the ports and registers of the lane tile
(``lane_tile``) and of the top (``bert_top``). A testbench can be written from
it alone. Numbers are decimal unless written as ``0x``. Every register is 32
bits wide, and bits that are not listed read as 0 and ignore writes. All times
are in cycles of ``core_clk`` unless stated.

Lane tile
---------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - the tile's only clock, rising edge
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered by the top. The state is
       cleared from the second edge at which ``rst_n`` is low, and the inputs
       of the first cycle with ``rst_n`` high are taken.
   * - ``adc_data``
     - in
     - 192
     - 32 samples, UI ``i`` in bits ``[6i+5:6i]``, two's complement, UI 0 first in time
   * - ``adc_valid``
     - in
     - 1
     - ``adc_data`` holds a word in this cycle
   * - ``ctle_code``
     - out
     - 4
     - CTLE peaking code, unsigned, registered
   * - ``reg_valid``, ``reg_write``, ``reg_addr[5:0]``, ``reg_wdata[31:0]``
     - in
     - 40
     - register request, one cycle per request
   * - ``reg_rdata``
     - out
     - 32
     - the value held in the cycle after the read request, valid two cycles
       after it, held until the next read, 0 after reset
   * - ``snap_capture``
     - in
     - 1
     - capture a snapshot record
   * - ``snap_record``
     - out
     - 44
     - the captured record, valid two cycles after ``snap_capture``, held until the next capture, 0 after reset
   * - ``snap_event``
     - out
     - 1
     - one-cycle pulse when the pattern in use changes
   * - ``err_count``
     - out
     - 6
     - bit errors of the word that the checker finished in this cycle, 0 in other cycles
   * - ``err_locked``
     - out
     - 1
     - the checker is locked
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - 5
     - scan shift enable and chain inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - chain outputs, tied low in the RTL and connected by scan insertion

Every input is registered in the tile before it is used, and every output comes
from a register. A request presented in cycle ``t`` is registered at the edge
that ends cycle ``t``, and a write takes effect at the following edge.

Sample and decision conventions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile numbers the words that it accepts: word ``n`` is the ``n``-th word,
counted from 0 after reset, that arrived with ``adc_valid`` high. A cycle with
``adc_valid`` low changes nothing in the lane's results, so a stream with gaps
gives exactly the decisions, adaptation states and counts of the same stream
without gaps.

For UI ``i`` of a word the sample is ``x[i]`` (-32 to 31). Decisions ``d[i]`` are
bits, and their sign is ``c[i] = +1`` for ``d[i] = 1`` and ``-1`` for ``d[i] = 0``.
Indices below 0 refer to the previous word (``d[-1]`` is its UI 31), and index 32
refers to UI 0 of the next word. Before word 0 every previous decision is 0.

With ``N`` = ``NUM_TAPS`` (3 in this design) and taps ``h[1]`` to ``h[N]``
(signed, -64 to 63), the data decision is

``d[i] = 1`` if ``x[i] >= T(i)``, where ``T(i) = h[1] c[i-1] + ... + h[N] c[i-N]``.

The error slicer uses the data level ``L`` (unsigned, 0 to 127):

``e[i] = 1`` if ``x[i] >= T(i) + c[i] L``, and ``s[i] = +1`` for ``e[i] = 1``, ``-1`` otherwise.

Adaptation
~~~~~~~~~~

The adaptation state ``A[n]`` is the state after word ``n`` has been taken
into the accumulators, and ``A[-1]`` is the state after reset and register
writes. Word ``n`` takes its data decisions with the taps of ``A[n-7]`` and its
error decisions with the taps and level of ``A[n-4]`` (``A[-1]`` where the index
is below 0). The update from word ``n`` first acts on the decisions of word
``n+7``, eight cycles after word ``n`` is in the input register when words
arrive in every cycle. This is the adaptation loop latency, and it never
exceeds 8 cycles of accepted words.

The correlations of word ``n`` are sums over ``i`` = 0 to 31:

.. list-table::
   :header-rows: 1

   * - name
     - sum
     - range
   * - ``corr_tap[k]``
     - ``s[i] c[i-k]``
     - -32 to 32
   * - ``corr_level``
     - ``s[i] c[i]``
     - -32 to 32
   * - ``corr_pre``
     - ``s[i] c[i+1]``
     - -32 to 32

``corr_pre`` of word ``n`` uses UI 0 of word ``n+1``, so it is formed when that
word is accepted.

Timing at the pins
~~~~~~~~~~~~~~~~~~

Let word ``n`` be at the pins in cycle ``t[n]``. The tile's pipeline moves only
when a word is accepted, so every result of word ``n`` appears in cycle
``t[n+5] + 2``: ``err_count`` shows its errors for that one cycle, the counters
include it, ``TAP``, ``LEVEL`` and ``CTLE_CODE`` read ``A[n]``, and ``ctle_code``
shows the code of ``A[n]``. A state change of the checker caused by word ``n``
shows at ``err_locked`` and ``STATUS`` from cycle ``t[n+3] + 2``. After a stream
stops, the last five words stay in the pipeline until more words arrive.

The accumulators and their updates:

.. list-table::
   :header-rows: 1

   * - accumulator
     - width
     - range
     - update per word, when enabled
     - value used
   * - ``H[k]``
     - 17, signed
     - -65536 to 65535
     - ``H[k] + corr_tap[k] * 2^mu_tap``, saturated
     - ``h[k] = floor(H[k] / 1024)``
   * - ``LA``
     - 17, unsigned
     - 0 to 131071
     - ``LA + corr_level * 2^mu_level``, saturated
     - ``L = floor(LA / 1024)``
   * - ``PA``
     - 16, signed
     - -32768 to 32767
     - ``PA + corr_pre``, saturated
     - compared with the CTLE threshold

``mu_tap`` and ``mu_level`` are 4-bit fields, and values above 10 act as 10.
After ``PA`` is updated, the interval count ``IC`` (words since the last CTLE
step, saturating at 65535) is incremented, and if ``IC >= ctle_interval``, the
code steps up when ``PA >= ctle_threshold`` and down when
``PA <= -ctle_threshold``. A step clears ``PA`` and ``IC``. A threshold of 0
acts as 1. ``PA`` and ``IC`` are 0 after reset. With ``ADAPT_CTRL[4]`` at 0,
``PA``, ``IC`` and the code hold.

``CTLE_LIMIT`` sets a window for the code. A step up changes the code only
while it is below ``code_max``, and a step down only while it is above
``code_min``. A step that is blocked leaves the code where it is but still
clears ``PA`` and ``IC``. At the reset values (``code_min`` 0, ``code_max`` 15)
the window is the code's whole range, as in release 1.0, where a step past 0 or
15 was blocked in the same way.

A write to ``CTLE_CODE`` is not limited by the window. A code outside the
window, from such a write or from a ``CTLE_LIMIT`` write that moves the window,
stays where it is until a step moves it toward the window. A code above
``code_max`` can therefore only step down, and a code below ``code_min`` only
up. The two rules hold unchanged when ``code_min`` is above ``code_max``. A
code above ``code_min`` can then step down to ``code_min``, a code below
``code_max`` can step up to ``code_max``, and a code from ``code_max`` to
``code_min`` holds, since every step there is blocked. With ``code_min`` 10 and
``code_max`` 6, for example, codes 6 to 10 hold, codes 11 to 15 can step down
to 10, and codes 0 to 5 can step up to 6. With ``code_min`` equal to
``code_max`` every code moves toward that value and then holds.

The update of word ``n`` is made in cycle ``t[n+5] + 1`` and uses the
``ADAPT_CTRL``, ``MU``, ``CTLE_CFG`` and ``CTLE_LIMIT`` values held in that
cycle. A write of one of them presented in cycle ``w`` therefore applies to
every word with ``t[n+5] >= w + 1``.

A register write to ``TAP1`` to ``TAP3`` sets ``H[k]`` to the written value
times 1024, a write to ``LEVEL`` sets ``LA`` to the value times 1024, and a
write to ``CTLE_CODE`` sets the code and does not change ``PA`` or ``IC``. A
write wins over the update of the same cycle. The adaptation state of a word
after a write depends on the cycle of the write against the words in the
pipeline, so a test that follows the model writes these registers while no
words arrive. A ``TAP`` or ``LEVEL`` write made while no words arrive, after
word ``m``, replaces ``A[m-5]``, so it reaches the error decisions of word
``m-1`` and the data decisions of word ``m+2`` onward, whatever its cycle in
the gap. One presented two or more cycles before the first word after reset
reaches every word. One presented in the cycle before the first word reaches
every decision but that word's data decisions, which use the taps held before
the write. A write of ``ADAPT_CTRL``, ``MU``, ``CTLE_CFG`` or
``CTLE_LIMIT`` can be made while words arrive, because the rule above gives the
first word that uses it.

PRBS checker
~~~~~~~~~~~~

The received bit of UI ``i`` is ``d[i]``. The checker knows three sequences,
each defined by its recurrence on the sent bits ``b``:

.. list-table::
   :header-rows: 1

   * - code
     - name
     - recurrence
   * - 0
     - PRBS7
     - ``b[n] = b[n-7] xor b[n-6]``
   * - 1
     - PRBS15
     - ``b[n] = b[n-15] xor b[n-14]``
   * - 2
     - PRBS31
     - ``b[n] = b[n-31] xor b[n-28]``

The checker is in one of three states: hunt, verify and locked. Its results
for word ``n`` are:

- Hunt. The word is refused if its 32 bits are all 0 or all 1. Otherwise, for
  the programmed sequence (or in automatic mode for PRBS7, PRBS15 and PRBS31 in
  that order, the first that fits), ``q[i] = d[i] xor d[i-a] xor d[i-b]`` is
  formed for every UI, with the previous word's bits for negative indices. If
  every ``q[i]`` is 0 the sequence fits with inversion 0, if every ``q[i]`` is 1
  it fits with inversion 1. On a fit the reference generator is loaded with the
  word's 32 bits, each XORed with the inversion, and the state becomes verify.
- Verify and locked. The reference generator produces the next 32 sent bits
  ``p[i]`` from its own history by the recurrence, never from received bits,
  and keeps them as its new history. The error bits are
  ``err[i] = d[i] xor inv xor p[i]``. In verify, a word with no error bit makes
  the state locked, and a word with any error returns it to hunt. Neither is
  counted as checked.
- Locked. The word is checked: 32 checked bits and its error bits are counted,
  each error once, and ``err_count`` shows their number. The error bits are
  added to the loss-of-lock window (below).
- In verify or locked, a reference history whose last ``a`` bits are all 0
  returns the state to hunt, so that a stuck reference never reads as free of
  errors.

Loss of lock: the window counts locked words and their errors. After each
locked word the window's error sum is compared with ``lol_threshold``. If it is
greater, lock is lost and the state returns to hunt. Otherwise, when the window
has counted ``lol_window + 1`` words, both counts are cleared. The window is
empty when the checker enters locked.

The pattern class of an error bit at UI ``i`` is
``4 (p[i-2] xor inv) + 2 (p[i-1] xor inv) + (p[i] xor inv)``, the expected
received bits taken from the reference generator. Each class has its own
counter.

``snap_event`` pulses for one cycle when the checker enters locked with a
sequence or inversion other than those of its last lock (the first lock after
reset counts as a change), and when ``CHK_CTRL.poly`` is written with a new
value. The pulse comes in the first cycle in which ``err_locked`` shows the
lock, or two cycles after the ``CHK_CTRL`` write is presented.

A write of ``CMD.resync`` returns the checker to hunt. A resync wins over a word
that the checker takes in the same cycle, and that word is neither checked nor
hunted.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - counter
     - width
     - counts
     - at its end
   * - ``ui_count``
     - 56
     - 32 for every accepted word
     - wraps
   * - ``checked``
     - 56
     - 32 for every locked word
     - wraps
   * - ``errors``
     - 48
     - error bits of locked words
     - wraps
   * - ``class[0..7]``
     - 32 each
     - error bits of each pattern class
     - saturates
   * - ``snap_errors``
     - 12
     - error bits since the last ``snap_capture``
     - saturates

``CMD.capture`` copies every counter to its shadow register in one cycle, and
the counter registers read the shadows, so that a wide count is read
consistently. ``CMD.clear`` clears the counters, ``snap_errors`` included (not
the shadows), and the count of the edge at which the clear takes effect is
lost. A capture and a clear in one write capture first.

``ui_count`` counts a word when it is accepted. The other counters count a word
when the checker finishes it, in the cycle ``t[n+5] + 2`` (below), so they lag
``ui_count`` by 160 UIs while words arrive and stay that far behind when the
stream stops.

Snapshot record
~~~~~~~~~~~~~~~

``snap_record`` holds, at the capture:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[6:0]``
     - ``h[1]``
   * - ``[13:7]``
     - ``h[2]``, 0 when ``NUM_TAPS`` is 1
   * - ``[20:14]``
     - ``h[3]``, 0 when ``NUM_TAPS`` is below 3
   * - ``[27:21]``
     - ``L``
   * - ``[31:28]``
     - CTLE code
   * - ``[43:32]``
     - ``snap_errors``, which the capture then clears

Registers
~~~~~~~~~

``reg_addr`` is a word address. ``rw`` registers read back what was written,
``ro`` registers ignore writes, and ``wo`` registers read as 0. Unlisted
addresses read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ADAPT_CTRL``
     - rw
     - 0
     - ``[2:0]`` tap adaptation enable for ``h[1]`` to ``h[3]``, ``[3]`` level, ``[4]`` CTLE
   * - 0x01
     - ``MU``
     - rw
     - 0
     - ``[3:0]`` ``mu_tap``, ``[11:8]`` ``mu_level``
   * - 0x02
     - ``CTLE_CFG``
     - rw
     - 0
     - ``[15:0]`` ``ctle_threshold``, ``[31:16]`` ``ctle_interval``
   * - 0x03
     - ``CTLE_LIMIT``
     - rw
     - 0x0000_0F00
     - ``[3:0]`` ``code_min``, ``[11:8]`` ``code_max``. Other bits read 0.
   * - 0x04 to 0x06
     - ``TAP1`` to ``TAP3``
     - rw
     - 0
     - ``[6:0]`` ``h[k]``, signed. Reads give the current tap. Taps past ``NUM_TAPS`` read 0.
   * - 0x07
     - ``LEVEL``
     - rw
     - 0
     - ``[6:0]`` ``L``. Reads give the current level.
   * - 0x08
     - ``CTLE_CODE``
     - rw
     - 8
     - ``[3:0]`` code. Reads give the current code.
   * - 0x09
     - ``CHK_CTRL``
     - rw
     - 3
     - ``[1:0]`` ``poly``: 0 PRBS7, 1 PRBS15, 2 PRBS31, 3 automatic
   * - 0x0A
     - ``LOL_CFG``
     - rw
     - 0x0010_0000
     - ``[7:0]`` ``lol_window``, ``[31:16]`` ``lol_threshold``
   * - 0x0B
     - ``CMD``
     - wo
     -
     - ``[0]`` capture, ``[1]`` clear, ``[2]`` resync
   * - 0x0C
     - ``STATUS``
     - ro
     - 0
     - ``[0]`` locked, ``[1]`` inversion in use (set when a word fits in hunt), ``[3:2]`` sequence of the last lock, ``[5:4]`` state (0 hunt, 1 verify, 2 locked)
   * - 0x10, 0x11
     - ``UI_LO``, ``UI_HI``
     - ro
     - 0
     - shadow of ``ui_count``, bits ``[31:0]`` and ``[55:32]``
   * - 0x12, 0x13
     - ``CHECKED_LO``, ``CHECKED_HI``
     - ro
     - 0
     - shadow of ``checked``
   * - 0x14, 0x15
     - ``ERRORS_LO``, ``ERRORS_HI``
     - ro
     - 0
     - shadow of ``errors``, ``[47:32]`` in the high word
   * - 0x18 to 0x1F
     - ``CLASS0`` to ``CLASS7``
     - ro
     - 0
     - shadows of ``class[0..7]``

``LOL_CFG`` resets to a window of 1 word and a threshold of 16 errors.
``CTLE_LIMIT`` was added in release 1.1. In release 1.0 address 0x03 is
unlisted, so it reads 0 and ignores writes, and the code's window is fixed at
0 to 15.

Top
---

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - 1.0625 GHz core clock
   * - ``apb_clk``
     - in
     - 1
     - 100 MHz APB clock, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, used when ``test_mode`` is 1
   * - ``core_rst_n``, ``apb_rst_n``
     - in
     - 1 each
     - asynchronous resets, active low, synchronized inside
   * - ``adc_data``, ``adc_valid``
     - in
     - 1536, 8
     - lane ``n`` in bits ``[192n+191:192n]`` and bit ``n``
   * - ``ctle_code``
     - out
     - 32
     - lane ``n`` in bits ``[4n+3:4n]``
   * - ``apb_paddr[15:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     -
     - APB3 requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     -
     - APB3 completer signals
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - in
     - 1 each
     - static mode pins (``scan_en`` toggles in test)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chains
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1 each
     - memory BIST result

``test_mode`` and ``mbist_mode`` change only while both resets are asserted.

APB transfers
~~~~~~~~~~~~~

The slave follows APB3 and inserts wait states until the core domain has
answered. Byte addresses are used, and ``apb_paddr[1:0]`` is ignored. Every
access is a 32-bit word access.

An access to a core-domain register or to snapshot memory completes with
``apb_pslverr`` high, reads 0 and has no effect when the core domain is in
reset at its start or enters reset before it has carried the access out. An
access that completes without ``apb_pslverr`` has taken effect exactly once.
Accesses outside the ranges of the address map complete normally, read 0 and
have no effect. An unlisted address inside a range reads 0, has no effect, and
completes as the registers of that range do.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what a reset of this domain alone does
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - Clears the tiles, the snapshot controller, the BIST and the core half of
       the bridge. The APB side keeps running, and answers each access to the
       core domain with ``apb_pslverr``. An access that is waiting when the reset
       starts completes with ``apb_pslverr``, unless the core domain has
       already carried it out (below).
   * - ``apb_rst_n``
     - 6 ``apb_clk`` cycles
     - Clears the APB slave and the APB half of the bridge, which holds
       ``apb_pready`` low. The core domain keeps running and drops a request
       that it has not yet carried out.

Each half of the bridge is held in reset by its own reset and by the other
half's synchronized reset status. Assertion of either reset acts at once.
Release is synchronized to the domain's clock.

The windows around a reset, measured at the pins:

- An access whose setup phase starts 4 or more ``apb_clk`` cycles after the
  rising edge of ``core_rst_n`` completes normally.
- An access whose setup phase starts between the falling edge of
  ``core_rst_n`` and 4 ``apb_clk`` cycles after its rising edge completes with
  ``apb_pslverr``, or, if it started in the last 4 cycles of that window,
  either normally or with ``apb_pslverr``. The outcome is one of the two.
- An access that the core domain carried out before ``core_rst_n`` fell, but
  that had not completed by then, completes either normally or with
  ``apb_pslverr``. A normal completion ends at most 5 ``apb_clk`` cycles after
  the falling edge. The fifth cycle is needed when the first stage of the
  core status synchronizer takes one cycle more to settle. A write that ends
  with ``apb_pslverr`` has been undone by the reset, and a ``CTLE_CODE``
  write can show at ``ctle_code`` until then.
- An access whose setup phase starts in or after the first ``apb_clk`` cycle
  after ``apb_rst_n`` rises completes normally, after wait states, provided
  the core domain is out of reset.
- While ``apb_rst_n`` is low, ``apb_pready`` and ``apb_pslverr`` are low and no
  access is accepted.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - range
     - contents
   * - 0x0000 to 0x00FF
     - global registers
   * - 0x0100 + 0x100 n to 0x01FF + 0x100 n
     - lane ``n`` (``n`` = 0 to 7): lane register ``a`` at 0x0100 + 0x100 n + 4a
   * - 0x1000 to 0x10FF
     - memory BIST registers
   * - 0x8000 to 0x9FFF
     - snapshot memory, read only. A write has no effect.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``SNAP_CTRL``
     - rw
     - 0
     - ``[0]`` record on a pattern change, ``[1]`` record on the interval timer
   * - 0x0004
     - ``SNAP_INTERVAL``
     - rw
     - 1024
     - ``[19:0]`` interval in cycles, values below 2 act as 2
   * - 0x0008
     - ``TICK_DIV``
     - rw
     - 0
     - ``[15:0]`` timestamp tick period in cycles, minus 1
   * - 0x000C
     - ``SNAP_STATUS``
     - ro
     - 0
     - ``[3:0]`` wrap flag of each SRAM, ``[4]`` capture pending, ``[7:5]`` staging entries in use
   * - 0x0010
     - ``SNAP_WPTR``
     - ro
     - 0
     - write pointer of SRAM ``n`` in ``[8n+7:8n]``
   * - 0x0014
     - ``SNAP_MERGED``
     - ro
     - 0
     - ``[15:0]`` events merged into a pending capture, saturating
   * - 0x0018
     - ``SNAP_CMD``
     - wo
     -
     - ``[0]`` clear write pointers, wrap flags and ``SNAP_MERGED``. In an SRAM into which an entry is half written, the pointer and wrap flag are cleared after the entry's second record.
   * - 0x001C
     - ``LOCK_SUMMARY``
     - ro
     - 0
     - ``[7:0]`` ``err_locked`` of each lane
   * - 0x0020, 0x0024
     - ``ERR_TOTAL_LO``, ``ERR_TOTAL_HI``
     - ro
     - 0
     - 48-bit sum of all lanes' ``err_count``. A read of the low word latches the high word, which the next read of ``ERR_TOTAL_HI`` returns. The carry out of bit 15 reaches the upper bits one cycle after the addition, and a read in that cycle still returns the complete total. The low word then holds bits ``[31:0]`` with the carry, and the latched high word holds bits ``[47:32]`` with the carry, so the two reads give one 48-bit value.
   * - 0x0028
     - ``ERR_CMD``
     - wo
     -
     - ``[0]`` clear the total

Snapshots
~~~~~~~~~

An event is a ``snap_event`` of any lane (if ``SNAP_CTRL[0]``) or the expiry of
the interval timer (if ``SNAP_CTRL[1]``). The timer expires every
``SNAP_INTERVAL`` cycles while ``SNAP_CTRL[1]`` is set.

Each event starts a capture of all eight lanes. The controller keeps a staging
FIFO of three entries, each of eight records and a timestamp. A capture reserves
an entry when it is issued, so an issued capture is never lost. An event that
finds no free entry sets the pending bit, and the pending capture is issued in
the first cycle in which an entry is free. An event that finds the pending bit
already set is merged into it and counted in ``SNAP_MERGED``. Events of several
lanes and an expiry of the timer in one cycle are one event.

A lane's ``snap_event`` issues a capture in the next cycle, or in the first
cycle with a free entry. A capture's timestamp is the tick count in the cycle
in which it is issued, and each record holds its lane's state two cycles later.
With ``TICK_DIV`` at 0 the count is 0 in the first cycle in which the core
domain is out of reset.

SRAM ``m`` holds the records of lanes ``2m`` and ``2m+1``. An entry is written as
two records into each SRAM, lane ``2m`` first, each at that SRAM's write
pointer, which then advances by one and sets the SRAM's wrap flag when it
passes 255. An SRAM whose port is taken by an APB read in a cycle writes its
record in the next free cycle. Records keep their order within each SRAM.

A memory record is 64 bits: ``[43:0]`` the lane's ``snap_record`` and
``[63:44]`` the timestamp, a 20-bit count of ticks since reset. Record ``r`` of
SRAM ``m`` is read at 0x8000 + 0x800 m + 8 r (low word) and + 4 (high word). A
read of the low word reads the SRAM and latches the high word, which the next
read of a high word returns. An APB read of snapshot memory wins over a record
write in the same cycle. In ``bist`` mode snapshot memory reads complete with
``apb_pslverr``, and the snapshot controller is held idle.

Memory BIST
~~~~~~~~~~~

In ``bist`` mode (``mbist_mode`` = 1) the BIST owns the SRAM ports. A run tests
all four SRAMs in parallel with March C-, one operation per cycle in every
SRAM, with background ``B = {BIST_BG, BIST_BG}``. A written or expected 0 is
``B`` and a 1 is ``~B``.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

The operation count (0 to 2559) numbers the operations of one SRAM in
execution order. A failure is a read whose data differ from the expected word,
and its point is the pair (operation count, SRAM number), ordered by the count
and then the SRAM.

The log has eight entries. A failure is logged when its point lies past the
stored point, in order of points, so that failures of several SRAMs in one
cycle are logged in SRAM order. When the eighth entry is logged, the run stops,
and the stored point becomes that entry's point. A new run clears the log, the
stored point and the run count. A repeat run clears the log, keeps the stored
point, and runs the whole algorithm again from the start, so that the memory
contents match each element. A run that completes without filling the log
leaves the stored point unchanged.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x1000
     - ``BIST_CMD``
     - wo
     -
     - ``[0]`` new run, ``[1]`` repeat run. With both bits set a new run starts. Ignored while a run is busy or outside ``bist`` mode.
   * - 0x1004
     - ``BIST_STATUS``
     - ro
     - 0
     - ``[0]`` busy, ``[1]`` done, ``[2]`` fail, ``[3]`` log full, ``[7:4]`` entries logged, ``[15:8]`` run count, 1 after a new run, 1 more for each repeat run, up to 255
   * - 0x1008
     - ``BIST_BG``
     - rw
     - 0
     - ``[31:0]`` data background. A write during a run also changes the expected data of reads still in the pipeline, so it is made while no run is busy.
   * - 0x100C
     - ``BIST_POINT``
     - ro
     - 0
     - ``[11:0]`` operation count and ``[13:12]`` SRAM of the stored point, ``[31]`` a point is stored
   * - 0x1020 + 0x10 k
     - ``LOG_INFO[k]``
     - ro
     - 0
     - ``[7:0]`` address, ``[9:8]`` SRAM, ``[14:12]`` element, ``[27:16]`` operation count
   * - 0x1024 + 0x10 k
     - ``LOG_DIFF_LO[k]``
     - ro
     - 0
     - read XOR expected, ``[31:0]``
   * - 0x1028 + 0x10 k
     - ``LOG_DIFF_HI[k]``
     - ro
     - 0
     - read XOR expected, ``[63:32]``

``mbist_done`` is high from the end of a run until the next run starts or a
reset. ``mbist_fail`` is high with ``mbist_done`` when that run logged a
failure.
