Interface of the low-gray compensator
=====================================

The block ``lgc`` takes two pixels per ``pix_clk`` cycle as 12-bit linear RGB,
corrects their color at low gray and returns a 12-bit PWM duty and a 4-bit
current step per subpixel, eleven register ranks later. Tables and breakpoints
are loaded over an APB4 port on ``apb_clk``, which is asynchronous to
``pix_clk``. Everything a user or a testbench can observe at the ports and
registers is specified here. ``SEGMENTS`` (segments per curve) is a package
constant, ``lgc_pkg::SEGMENTS``, and is 8 in this release.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - function
   * - ``pix_clk``
     - in
     -
     - pixel clock, 137.5 MHz (148.5 MHz in the grade ``lgc_148``)
   * - ``pix_rst_n``
     - in
     - async
     - pixel domain reset, active low
   * - ``pix_data[71:0]``
     - in
     - pix_clk
     - pixel pair, ``pix_data[36*L + 12*c +: 12]`` is lane L, color c (0 red, 1 green, 2 blue)
   * - ``pix_valid``
     - in
     - pix_clk
     - the pair on ``pix_data`` is valid at this edge
   * - ``pix_line_start``
     - in
     - pix_clk
     - the pair is the first of a line; ignored while ``pix_valid`` is low
   * - ``pix_frame_start``
     - in
     - pix_clk
     - the pair is the first of a frame; ignored while ``pix_valid`` is low
   * - ``drv_data[95:0]``
     - out
     - pix_clk
     - drive pair, ``drv_data[48*L + 16*c +: 16]`` is ``{step[3:0], duty[11:0]}`` of lane L, color c
   * - ``drv_valid``
     - out
     - pix_clk
     - ``drv_data`` carries a pair
   * - ``drv_line_start``, ``drv_frame_start``
     - out
     - pix_clk
     - the input flags of the pair; low whenever ``drv_valid`` is low
   * - ``apb_clk``
     - in
     -
     - register clock, 50 MHz
   * - ``apb_rst_n``
     - in
     - async
     - APB domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb_clk
     - APB4 control
   * - ``apb_paddr[15:0]``
     - in
     - apb_clk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - apb_clk
     - write data and byte strobes
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb_clk
     - read data, ready, error
   * - ``scan_en``
     - in
     - static
     - scan shift enable; 0 in functional operation
   * - ``scan_mode``
     - in
     - static
     - test mode: reset synchronizers are bypassed; 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - shift
     - scan chains 0 to 6 on ``pix_clk``, chain 7 on ``apb_clk``

The block has no PPROT input and makes no protection checks.

Pixel processing
----------------

Each lane computes the following for its pixel. All arithmetic is exact
integer arithmetic; ``>>>`` is an arithmetic shift right (floor division by a
power of two) and ``sat(x, lo, hi)`` clamps.

1. Gray band. ``band = max(R, G, B) >> 4``, eight bits.
2. Coefficients. ``k[0..8]`` are read from entry ``band`` of the lane's
   coefficient banks. Each is a 12-bit two's complement number with ten
   fractional bits (``1024`` is 1.0, range -2.0 to +1.999). Coefficient
   ``k[3*o + i]`` weights input color ``i`` into output color ``o``.
3. Cross-correction. For each output color ``o``::

       sum[o]    = k[3o]*R + k[3o+1]*G + k[3o+2]*B            (exact, signed)
       target[o] = sat((sum[o] + 128) >>> 8, 0, 16383)        (14 bits)

   The identity matrix (1024 on the diagonal) gives ``target = 4 * input``.
4. Segment search. Each color ``c`` has breakpoints ``bp[c][i]``, 14 bits,
   for ``i = 1 .. SEGMENTS-1``. ``seg[c]`` is the largest ``i`` with
   ``bp[c][i] <= target[c]``, or 0 when there is none. The breakpoints need
   not be ascending; the rule alone decides.
5. Interpolation. ``entry = interp_c[16*bin + seg[c]]`` is read from the
   lane's interpolation table of color ``c`` (``bin`` in bits 7:4, ``seg[c]``
   in bits 3:0), where ``bin`` is the working temperature bin (4 bits). Its
   fields are base duty ``D`` (12 bits, unsigned), base luminance ``Y`` (14
   bits, unsigned), inverse slope ``S`` (18 bits, unsigned, twelve fractional
   bits) and current step ``P`` (4 bits)::

       delta  = target[c] - Y                                  (signed)
       duty   = sat(D + ((delta * S + 2048) >>> 12), 0, 4095)
       drive  = {P, duty}

Both lanes use the same breakpoints and working bin, and each its own tables.

Duty floor in ``lgc_148_eco1``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level ``lgc_148_eco1`` adds a floor after the clamp of step 5, because
the panel's PWM driver forms no pulse shorter than four duty steps. In that
level the drive of step 5 becomes::

       drive  = {P, (1 <= duty <= 3) ? 4 : duty}

A duty of 0 stays 0 (the subpixel is off), and 4 and above are unchanged.
The floor acts on all six subpixels of both lanes and leaves the current step
as it is. While ``drv_valid`` is low, ``drv_data`` holds the last pair as it
left, with the floor applied. Latency, the rest of the register map, the wait
states, resets and scan are those of ``lgc_148``, and ``ID`` gives the
version ``0x02``. The other levels have no floor.

Latency and throughput
----------------------

The pipeline never stalls and accepts a pair in every cycle, so the rate is
two pixels per ``pix_clk`` cycle (275 Mpixel/s at 137.5 MHz, 297 Mpixel/s at
148.5 MHz). A pair that is
on the pixel ports with ``pix_valid`` high at rising edge ``k`` appears on
``drv_data`` with ``drv_valid`` and its flags just after edge ``k+10``, and is
sampled by the receiver at edge ``k+11``. The latency is eleven cycles, for
every pair, whatever the valid pattern.

While ``drv_valid`` is low, ``drv_data`` holds the value of the last pair that
left, and ``drv_line_start`` and ``drv_frame_start`` are low.

The ranks are R0 (input registers) to R10 (drive registers). The coefficient
SRAMs sample their address at the edge that loads R1, and the interpolation
SRAMs at the edge that loads R6.

Temperature bin
---------------

``TEMP_BIN`` holds the programmed bin. The working bin takes its value at the
edge that loads a valid frame-start pair into R5, so that pair and every later
pair up to the next frame start use it. A frame never mixes bins. After a pixel
reset both are 0.

Register map
------------

Addresses are byte addresses. A write needs all four strobes; a write with any
strobe low is refused (PSLVERR, no effect). An unmapped address is refused on
read and write. A read that ends with PSLVERR returns 0. Unused bits read as
0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 8 48

   * - address
     - name
     - access
     - domain
     - fields
   * - ``0x0000``
     - ``ID``
     - RO
     - APB
     - [31:16] ``0x4C47``, [15:8] version ``0x01`` (``0x02`` in
       ``lgc_148_eco1``), [7:0] ``SEGMENTS``
   * - ``0x0004``
     - ``STATUS``
     - RO
     - APB
     - [0] ``PIX_RESET``: pixel domain in reset as seen on ``apb_clk``;
       [1] ``LINK_DOWN``: pixel-domain accesses are refused or wait (pixel
       domain in reset, reset handshake running, or a timed-out access not yet
       acknowledged);
       [2] ``STAGED``: a first half is staged.
       ``LINK_DOWN`` sets, and ``STAGED`` clears, one ``apb_clk`` cycle after
       ``PIX_RESET`` sets, so a read in the cycle in which ``PIX_RESET`` sets
       can show ``LINK_DOWN`` 0 and ``STAGED`` 1.
   * - ``0x0010``
     - ``TEMP_BIN``
     - RW
     - pixel
     - [3:0] programmed temperature bin
   * - ``0x0100 + 0x40*c + 4*i``
     - ``BP[c][i]``
     - RW
     - pixel
     - [13:0] breakpoint ``i`` of color ``c``; mapped for ``c`` 0 to 2 and
       ``i`` 1 to ``SEGMENTS-1`` only
   * - ``0x8000 + 0x4000*L + 0x800*t + 8*e + 4*h``
     - table word
     - RW
     - pixel
     - half ``h`` of entry ``e`` (0 to 255) of table ``t`` of lane ``L``

Tables ``t``: 0 coefficient bank A, 1 coefficient bank B, 2 interpolation red,
3 interpolation green, 4 interpolation blue. Values 5 to 7 are unmapped. An
access there is refused and leaves the staged flag as it is.

.. list-table:: Table word layout (64-bit entry, half 0 is bits 31:0, half 1 bits 63:32)
   :header-rows: 1

   * - table
     - fields
   * - coefficient bank A
     - ``k[j]`` in bits ``[12j+11 : 12j]`` for ``j`` 0 to 4; bits 63:60 unused
   * - coefficient bank B
     - ``k[j]`` in bits ``[12(j-5)+11 : 12(j-5)]`` for ``j`` 5 to 8; bits 63:48 unused
   * - interpolation
     - ``D`` [11:0], ``Y`` [25:12], ``S`` [43:26], ``P`` [47:44]; bits 63:48 unused

Table writes
~~~~~~~~~~~~

An entry is written whole, in two transfers:

* Half 0 goes to a staging register in the APB domain, with the table and
  entry and a staged flag. It ends with OKAY without touching the pixel domain.
  A later half 0 replaces it.
* Half 1 commits ``{half 1, staged half 0}`` to the entry in one SRAM cycle,
  in both lanes at the same edge, if a half 0 of the same table and entry is
  staged. Otherwise it is refused with PSLVERR and writes nothing. The staged
  flag is cleared by every half 1, refused ones included, by a refused half
  0, and by either reset.

The lane bit ``L`` is ignored on writes. Unused bits are masked off in the
SRAM.

Table reads
~~~~~~~~~~~

A read of half ``h`` reads the whole entry from lane ``L`` and returns half
``h``. A read does not disturb the staging register.

Table access and pixels
~~~~~~~~~~~~~~~~~~~~~~~

A table read or write uses an SRAM only at an edge where that SRAM is free: no
valid pair is in the rank that drives its address (R0 for the coefficient
banks, R5 for the interpolation tables). Valid pairs are never delayed or
changed by table traffic. A gap of one invalid cycle is enough for one access,
and at the panel's timing a gap comes at least once a line. A pair sees an
entry whole, either old or new. Once a pair has seen the new entry, every
later pair does.

Breakpoint and bin writes need no free edge. They land at the edge that
toggles the acknowledge, the N-th edge of the wait-state table (N = 5). A
pair sees a breakpoint at its new value if it is loaded into R5 at or after
that edge.

Which value a pair sees, for any write:

* a pair presented to the pixel ports after the write's transfer has completed
  sees the new value;
* a pair presented six or more ``pix_clk`` cycles before the first cycle of
  the transfer (its setup phase) sees the old value;
* pairs between see the old or the new value, and the change happens once.

A ``TEMP_BIN`` write reaches the pixels only at the next frame start after it
lands. If it lands at the edge that loads a frame-start pair into R5, that
frame may use either value.

APB transfers
-------------

The slave takes one transfer at a time, in the order issued. It assumes an
APB4 master: every access phase follows a setup phase, except one held
through an APB reset, and ``PADDR``, ``PWRITE``, ``PWDATA`` and ``PSTRB`` hold
from the setup phase until ``PREADY``.

* APB-domain registers (``ID``, ``STATUS``) and every refusal that is decided
  at once (strobes, unmapped address, unmatched half 1, pixel domain in
  reset, link down after a timeout) complete with no wait state: ``PREADY`` is
  high in the first access-phase cycle.
* A half 0 table write completes with no wait state.
* Other pixel-domain accesses (table half 1 and reads, ``BP``, ``TEMP_BIN``)
  cross to ``pix_clk`` and back, and take the wait states given below.
* ``PRDATA`` and ``PSLVERR`` are 0 except in the cycle in which a transfer
  completes.
* ``PREADY``, ``PRDATA`` and ``PSLVERR`` follow ``PSEL`` and ``PENABLE``
  within the cycle, through a few gates, so that a transfer already in its
  access phase when the APB reset ends can complete at the first edge the
  slave serves. The APB budget of 9 ns each way leaves about 2 ns for this
  path.
* Writes to ``ID`` and ``STATUS`` with all four strobes complete with OKAY and
  change nothing.

Timeout. If a pixel-domain access has not been acknowledged after 1,024 wait
states, it completes with PSLVERR in the next cycle. An access whose
acknowledge reaches the APB half in its 1,024th wait state completes with
OKAY. A write that timed out may still land later. Until its acknowledge has
returned, ``LINK_DOWN`` is set and pixel-domain accesses are refused at once.
An access that times out while it waits for the clear handshake was never
sent, and the next one waits again.

Wait states of pixel-domain accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bounds below hold with both clocks running, both resets released, the
link up and no other access in flight. The request toggle is registered at
the end of the first access-phase cycle. The pixel half samples it through
three ``pix_clk`` flops (a two-flop synchronizer and one more) and toggles the
acknowledge at the N-th ``pix_clk`` edge, counting the first of these as one.
The APB half samples the acknowledge through three ``apb_clk`` flops and
registers the finish, and ``PREADY`` is high in the next cycle.

Either clock may run at any frequency up to its rating, in any ratio to the
other. The bounds hold at every ratio, and an access that needs more than
1,024 wait states times out. ``T_pix`` and ``T_apb`` are the periods of
``pix_clk`` and ``apb_clk``.

The phase between the clocks is unknown, so the time ``D`` from the request
edge to the acknowledge lies in ``(N-1)*T_pix < D <= N*T_pix``. With ``W`` the
number of wait states (access-phase cycles with ``PREADY`` low)::

    W     = 4 + ceil(D / T_apb)
    W_min = 5 + floor((N-1) * T_pix / T_apb)
    W_max = 4 + ceil(N * T_pix / T_apb)

.. list-table::
   :header-rows: 1

   * - access
     - N
     - W_min at 137.5 MHz, 50 MHz
     - W_max at 137.5 MHz, 50 MHz
   * - ``BP`` or ``TEMP_BIN``, read or write
     - 5
     - 6
     - 6
   * - table half 1 write
     - 6
     - 6
     - 7
   * - table read
     - 9
     - 7
     - 8

At 148.5 MHz the bounds are the same (6, 6 to 7, and 7 to 8), and ``N*T_pix``
lies 0.40 ns (half 1 write) and 0.61 ns (read) above a multiple of ``T_apb``,
outside the window for a late synchronizer described below.

A table access also needs a free edge of its SRAM. Each ``pix_clk`` edge at
which a valid pair is loaded into the SRAM's address rank while the access
waits adds one ``T_pix`` to ``D``, so with ``B`` such edges the maximum is
``4 + ceil((N+B) * T_pix / T_apb)``. In vertical blanking ``B`` is 0.

The formula takes each synchronizer to resolve at the edge that samples the
change. One that resolves late can add a wait state only where ``N*T_pix``
lies within about a flop's setup and hold window below a multiple of
``T_apb``, which is not the case at the nominal clocks.

Crossing and resets
-------------------

Requests and acknowledges cross with toggles through two-flop synchronizers.
Address, data and strobes of a request are held in APB-domain flops without
reset until the request has been acknowledged or withdrawn, so a write lands
whole in both lanes, or not at all.

Resets
~~~~~~

Both resets are asserted asynchronously and released through two-flop
synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - pixel domain
     - APB domain
   * - ``pix_rst_n``
     - pipeline emptied: ``drv_valid``, ``drv_line_start``,
       ``drv_frame_start`` and ``drv_data`` are 0; breakpoints, ``TEMP_BIN``
       and the working bin are 0; from the third ``pix_clk`` edge of the
       reset no table access is issued (one issued at the first two edges
       lands whole in both lanes). SRAM contents are kept.
     - seen through a synchronizer: the access in progress, if any, ends with
       PSLVERR by the fourth ``apb_clk`` edge after ``pix_rst_n`` falls; the
       staged half is dropped; pixel-domain accesses are refused
       while ``PIX_RESET`` is set, and wait for the link afterwards
   * - ``apb_rst_n``
     - seen through a synchronizer: a request not yet served is withdrawn
       and served never, or served whole before it is seen; pixels flow on
       unchanged
     - ``PREADY`` low while the synchronized reset is active; staging and
       status cleared; a pixel-domain access waits for the link (see below)

After either reset the two halves of the crossing are brought back in step by
a clear handshake: the APB half raises a clear request, the pixel half drops
any request it holds and answers, and both then return to idle. Until it ends
``LINK_DOWN`` is set. A pixel-domain access that arrives meanwhile waits, and
the timeout covers the wait. With ``pix_clk`` stopped the handshake does not
end, so such accesses end with PSLVERR after the timeout; no access is made up
when ``pix_clk`` starts again.

``PIX_RESET`` clears at the second ``apb_clk`` edge after edge ``a+1``, and
``LINK_DOWN`` at most ``7 T_pix + 7 T_apb`` after the later of that edge and
edge ``b`` of an APB reset (edges ``a`` and ``b`` as under First accepted edge
below).

``apb_clk`` may stop between transfers while both resets are high; the pixels
flow on.

Minimum lengths
~~~~~~~~~~~~~~~

``pix_rst_n`` must stay low for at least four ``pix_clk`` rising edges and four
``apb_clk`` rising edges (80 ns at the nominal clocks), with ``pix_clk``
running, so that the synchronous reset of the write enables acts and the APB
half sees the reset. ``apb_rst_n`` must stay low for at least four ``apb_clk``
rising edges. Both may be asserted together; the longer rule then applies.

First accepted edge
~~~~~~~~~~~~~~~~~~~

Let ``pix_rst_n`` rise between two ``pix_clk`` rising edges, and let ``a`` be
the first rising edge after it. Pairs presented at edges ``a`` and ``a+1`` are
dropped. The pair presented at ``a+2`` is the first that is accepted.

Let ``apb_rst_n`` rise between two ``apb_clk`` rising edges, and let ``b`` be
the first rising edge after it. ``PREADY`` is low at and before edge ``b+1``.
A transfer whose access phase is present at edge ``b+2`` or later is served,
including one that was already in its access phase when the reset ended.
An APB-domain register access is then completed at ``b+2``; a pixel-domain
access waits for the link.

Table access while the other domain is in reset or stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - situation
     - outcome
   * - ``PIX_RESET`` set
     - pixel-domain access refused at once with PSLVERR, no effect; half 0 is
       refused too and clears the staged flag
   * - pixel reset during a pixel-domain access
     - PSLVERR; a write has landed whole or not at all
   * - ``LINK_DOWN`` set by a timed-out access
     - pixel-domain access refused at once with PSLVERR, no effect; half 0 is
       refused too and clears the staged flag
   * - clear handshake running after a reset
     - pixel-domain access waits, within the timeout; half 0 is staged at
       once
   * - ``pix_clk`` stopped after edge ``a+1``, ``pix_rst_n`` high
     - the access ends with PSLVERR after the timeout. If ``pix_clk`` stops
       before edge ``a+1``, ``PIX_RESET`` stays set.
   * - stream without gaps
     - table accesses find no free edge and end with PSLVERR after the timeout;
       breakpoint and bin accesses are served, except while a timed-out table
       access still waits (``LINK_DOWN``), when they are refused at once
   * - APB reset during a pixel-domain access
     - the transfer is abandoned; a write lands whole in both lanes or not
       at all; no other access is made

Test mode
---------

With ``scan_mode`` high the reset synchronizers pass ``pix_rst_n`` and
``apb_rst_n`` straight through, so the pair presented at edge ``a`` is the
first accepted. With ``scan_en`` high every clock gate is open
and every SRAM is disabled. ``scan_out`` is 0 in the RTL; the chains are
stitched in the layout.
