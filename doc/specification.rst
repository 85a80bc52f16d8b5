Bonnethead-PAR specification
============================

Bonnethead-PAR lowers the crest factor of the digital sidebands of an FM IBOC
extended-hybrid symbol. It takes one symbol of up to 460 frequency-domain
carriers from the subcarrier mapper, runs up to 32 iterations of clipping and
projection through a 4,096-point transform engine, and sends 4,096 time-domain
samples to the pulse shaper. The analog FM host is generated elsewhere, and
every bin of the host band stays zero.

The block is one flat level in sky130hd, top module ``bonnethead_par``, with
twelve ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It runs on the core clock
``clk`` at 107.163 MHz (period 9.3316 ns, 144 times the 744.1875 kHz sample
rate) and on the APB clock ``pclk`` at 50 MHz, which is asynchronous to it.
Ports and registers are specified in the *Bonnethead-PAR interface*
document. This document specifies what happens behind them.

RTL freeze
----------

The RTL is frozen at the commit that declares it, after the first whole
sign-off run (run 03) and the fixes it called for. From then on an RTL change
needs a reason from a report, a review or a failing test, and the record of
the run in ``runs/`` names it. The outline joined the specification's limits
at the freeze, and is given in *Floorplan*.

One declaration has changed since the freeze. The valid bits of the address
pipeline (``pipe_valid`` in ``par_addr_gen``) became a packed vector with the
same range, which changes no behaviour. As an unpacked array with a reset,
the equivalence check's RTL reader numbered them from the last stage, so the
check could not prove what they feed (finding L1 of the design review, run 07).

Release 1.3 changes the function of the register file for software, as a
metal-only revision of the I/O ECO's base layers (*Metal revision*). It is the
second change after the freeze, and its reason is the software's use of
``CLIP_COUNT``. Release 1.4 keeps the RTL of release 1.3 and builds it into the
base layers of both revisions, on an outline derived again from the area that
the section *Area* recovers; the area table named no RTL cause, so the RTL is
unchanged.

Sizing
------

The sizing parameter ``PPC`` is the number of points that the engine processes
in one cycle. It is built at 8: two radix-4 butterflies, eight clip lanes and
eight projection lanes. The RTL also accepts 4 (one butterfly, four lanes).
Cell counts by unit are in the *Synthesis* section below.

Carriers and bins
-----------------

The bin spacing, 744.1875 kHz x 2 / 4,096 = 363.37 Hz, equals the IBOC
subcarrier spacing, so bin ``k`` carries subcarrier ``k``. A word from the
mapper carries ``map_index[9]`` as the sideband (0 upper, 1 lower) and
``map_index[8:0]`` as the offset, with ``|k| = 256 + offset``.

The block accepts the window 291 <= \|k\| <= 546 on each side, which is 256
subcarriers a side and covers the extended-hybrid MP3 carriers (318 to 546).
The slot of a word is ``{map_index[9], map_index[7:0]}``, which is unique in the
window. A word outside the window (offset below 35 or above 290) is dropped and
counted as an index error.

The bin address of a subcarrier is ``k`` on the upper sideband and
``4096 - |k|`` on the lower one, so the windows are bins 291 to 546 and 3550 to
3805. Every other bin is zero: the host band, the bins beyond 546 and the whole
oversampled half of the spectrum.

Frequency partitions
~~~~~~~~~~~~~~~~~~~~

A partition is 19 subcarriers, counted outward from subcarrier 280, 14 a side.
The partition of subcarrier ``|k|`` is ``min(13, (|k| - 280) / 19)`` (integer
division), so subcarrier 546 falls in partition 13. ``PART_EN`` bit ``p``
enables partition ``p`` of the upper sideband, and bit ``14 + p`` partition
``p`` of the lower sideband.

Carrier table
~~~~~~~~~~~~~

The carrier table is held in flip-flops. It has one type bit a slot (0 data,
1 reference), written over APB, and a presence bit for each slot of each
intake half: 512 + 2 x 512 = 1,536 bits. The signs of the original values are
not kept in flip-flops, because the projection reads the whole original word
from the intake half anyway. A second word for a slot that is already present in the filling half is
dropped and counted as a duplicate. ``map_last`` closes the half even when its
own word is dropped.

Symbol sequence
---------------

#. The mapper fills one intake half while the engine works on the symbol in
   the other. ``map_last`` closes a half.
#. A symbol starts when ``CTRL.RUN`` is 1, a closed half is waiting and the
   working banks are clear (the previous drain has ended, or the zeroing sweep
   after reset has ended). ``STATUS.BUSY`` rises within four ``clk`` cycles of
   the last of these conditions. ``ITER``, ``THRESH`` and ``PART_EN`` are
   latched at the start and hold for the whole symbol.
#. The load scans the 512 slots of the half in order and writes each present
   carrier of an enabled partition into its bin, one a cycle. Every other bin
   is already zero.
#. Each iteration is an IFFT, whose last pass clips, and an FFT, whose last
   pass projects. With ``ITER`` = 0 there is no iteration.
#. A final IFFT, without clipping, gives the output samples.
#. The drain sends the samples in time order and writes zero behind each read,
   so the banks are clear for the next symbol. ``ps_last`` marks sample 4,095.

An intake half is released, and its presence bits cleared, after its last
read: at the end of the last projection pass, or at the end of the load when
``ITER`` is 0.

When ``CTRL.RUN`` is cleared during a symbol, that symbol runs to the end of its
drain, and no further symbol starts. Words from the mapper are still accepted
into a free half.

Cycle budget
~~~~~~~~~~~~

A pass reads every address once in 4,096 / ``PPC`` cycles and writes every
result back ``L`` cycles after its read. The next pass starts its reads when
the last write of the previous one has been issued. The RTL has ``L`` = 15 and
a pass period of 4,096 / ``PPC`` + 16 cycles.

.. list-table::
   :header-rows: 1

   * - item
     - PPC 8
     - PPC 4
   * - pass
     - 528
     - 1,040
   * - iteration (12 passes plus sequencing)
     - at most 6,400
     - at most 12,544
   * - largest ``ITER``
     - 32
     - 23
   * - symbol at the largest ``ITER``: load, iterations, final IFFT, drain
     - about 212,600
     - about 299,400

The symbol period of the IBOC system is 2,160 samples at 744.1875 kHz, which is
311,040 clocks. The throughput figure ``symbol_cycles`` is measured by the
testbench at the largest ``ITER`` with the mapper and the pulse shaper never
stalling, from the first output sample of one symbol to that of the next.

The drain holds the working banks, so the pulse shaper must take the 4,096
samples within the time that is left in a symbol period: 311,040 - 208,500, or
about 102,500 clocks, at ``ITER`` 32 and PPC 8. At ``ITER`` 23 and PPC 4 it
is 311,040 - (512 + 23 x 12,544 + 6 x 1,040) = 15,776, or about 15,700
clocks. The shaper therefore buffers a symbol and reads it at up to one sample
a clock. A shaper that takes samples at
the 2x sample rate (one each 72 clocks) stretches the symbol well beyond its
period.

Transform engine
----------------

Both transforms are radix-4 decimation in frequency over 4,096 = 4^6 points.
An address ``n`` is written as six base-4 digits, ``n = d0 + 4 d1 + ... +
1024 d5``. Every pass works in place.

* The IFFT reads bins in natural order. Pass ``p`` (0 to 5) varies digit
  ``v = 5 - p`` and leaves the time samples in digit-reversed order: address
  ``n`` holds sample ``rev(n)``, where ``rev`` reverses the six digits.
* The FFT works on that digit-reversed storage. Pass ``p`` varies digit
  ``v = p``, and its bins come out in natural order.
* The drain reads address ``rev(t)`` for sample ``t``.

Butterfly
~~~~~~~~~

A butterfly takes the four words at the addresses whose digit ``v`` is 0, 1,
2 and 3 and whose other digits are equal, with I and Q as 16-bit two's
complement numbers (``x0`` to ``x3``). With ``s`` = +1 for the IFFT and -1 for
the FFT:

.. code-block:: text

   a  = x0 + x2        b  = x0 - x2        (17 bits)
   c  = x1 + x3        d  = x1 - x3
   y0 = a + c          y2 = a - c          (18 bits)
   y1 = b + s j d      y3 = b - s j d      (j d = (-dQ, dI))

Output ``m`` is then multiplied by a twiddle ``w_m`` and scaled:

.. code-block:: text

   zI = yI wI - yQ wQ            zQ = yI wQ + yQ wI
   r   = (z + 2^16) >>> 17       (bit 0 cleared when bits 16:0 of z + 2^16 are zero)
   out = sat16(r)

``>>>`` is an arithmetic shift, so ``r`` is ``z / 2^17`` rounded to the
nearest integer, with exact halves rounded to even, and ``sat16`` saturates to
-32,768 and 32,767. Halves rounded one way would bias every output: where the
twiddle is unity, ``z = 2^16 y`` and about half of the results are exact
halves, so each pass would add a quarter of an LSB to the mean, and the output
would carry a DC tone in the host band. The twiddle components are 18-bit signed
numbers in units of 2^-16, from -65,536 to 65,536. The shift by 17 divides by
2^16 for the twiddle and by 2 for the pass, so a round trip of IFFT and FFT
(64 x 64 = 4,096) has unity gain. Output ``m`` is written back to the address of
input ``m``.

Twiddles
~~~~~~~~

The twiddle of output ``m`` at pass ``p`` has the exponent

.. code-block:: text

   e = (m * j * 4^p) mod 4096,   w = exp(s * 2 pi i * e / 4096)

where ``j`` is the position of the butterfly inside its group: ``n mod
4^(5-p)`` for the IFFT, and the digit-reversed ``d5 + 4 d4 + ... + 4^(4-p)
d(p+1)`` for the FFT. The last pass of each transform (``p`` = 5) has ``j`` = 0,
so its twiddles are unity.

The twiddle table holds an eighth wave, entries ``e`` = 0 to 511, as
``{C, S}`` with ``C`` in bits 31:16 and ``S`` in bits 15:0, both unsigned:
``C = min(65535, round(65536 cos(2 pi e / 4096)))`` and ``S = round(65536
sin(2 pi e / 4096))``. Software loads it over APB. Entry 0 is never read.

An exponent is split into the octant ``o = e[11:9]`` and ``r = e[8:0]``. For
``r`` = 0, the twiddle is exact: cos and sin of ``o`` pi/4, with 1 as 65,536 and
1/sqrt(2) as 46,341. Otherwise, with ``C'`` and ``S'`` the entry ``512 - r``:

.. list-table::
   :header-rows: 1

   * - octant
     - cos
     - sin
   * - 0
     - C[r]
     - S[r]
   * - 1
     - S'
     - C'
   * - 2
     - -S[r]
     - C[r]
   * - 3
     - -C'
     - S'
   * - 4
     - -C[r]
     - -S[r]
   * - 5
     - -S'
     - -C'
   * - 6
     - S[r]
     - -C[r]
   * - 7
     - C'
     - -S'

The twiddle is ``wI = cos``, ``wQ = s * sin``.

Butterfly pairing and bank map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two butterflies run each cycle at PPC 8. The second is the first with one
address digit ``q`` raised by 2:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - IFFT: varied digit v
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
   * - IFFT: pairing digit q
     - 4
     - 5
     - 4
     - 4
     - 5
     - 4
   * - FFT: varied digit v
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - FFT: pairing digit q
     - 1
     - 0
     - 1
     - 1
     - 0
     - 4

Cycle ``c`` (0 to 511) of a pass gives the first butterfly digit ``q`` = bit 0
of ``c`` and the other four digits, lowest digit number first, from bits 2:1,
4:3, 6:5 and 8:7. At PPC 4 the second butterfly is not built, and cycle ``c``
(0 to 1,023) gives digit ``q`` from bits 1:0 and the other digits from bits
3:2 to 9:8. The order of cycles changes no result.

An address ``n`` is stored in bank and row

.. code-block:: text

   bank(n) = 4 * (hb(d0) ^ hb(d2) ^ hb(d3) ^ hb(d5)) + ((d0 + d1 + d2 + d3 + d4 + d5) mod 4)
   row(n)  = n mod 512

where ``hb`` is the high bit of a digit. With this map and pairing, each pass
reads and writes eight distinct banks in every cycle, and (bank, row) is a
bijection. The reference model checks both over all 4,096 addresses and every
pass.

In passes 1 to 5 both butterflies have the same ``j`` and share their twiddles.
In pass 0 the pairing digit is part of ``j``, and the second butterfly's index
is ``j + 512``, so its twiddle ``m`` is the first's rotated by ``s m pi/4``.
At either PPC, every pass-0 butterfly with ``j >= 512`` takes the twiddle of
``j - 512`` rotated in this way, which can differ by 1 in the last place from a
direct look-up:

.. code-block:: text

   m = 2:  (-s wQ, s wI)
   m = 1:  s = +1: (K(wI - wQ), K(wI + wQ))     s = -1: (K(wI + wQ), K(wQ - wI))
   m = 3:  s = +1: (K(-wI - wQ), K(wI - wQ))    s = -1: (K(wQ - wI), K(-wI - wQ))
   K(x) = clamp((x * 46341 + 32768) >>> 16, -65536, 65536)

Clip lanes
~~~~~~~~~~

On the last pass of each iteration's IFFT, every sample whose magnitude exceeds
``THRESH`` is scaled back to it. The twiddles of that pass are unity, so the
multiplier takes the scale instead: ``w = (g, 0)``. With ``y`` the butterfly
output, the sample is ``y / 2``, and

.. code-block:: text

   P = yI^2 + yQ^2                         (36 bits, unsigned)
   clip when THRESH != 0 and P > 4 THRESH^2

The scale ``g`` comes from the log domain without a divider. For an unsigned
``x > 0``, let ``E`` be the position of its leading one and ``f = floor(x *
2^(8 - E)) - 256`` the next eight bits. Then

.. code-block:: text

   lg(x)   = 256 E + LOG[f],        LOG[f] = round(256 log2(1 + f/256))
   u       = lg(P) - 2 lg(2 THRESH)             (units of 1/512 of log2)
   g       = 65535                               when u <= 0
           = EXP[(u >>> 1) mod 256] >> (u >>> 9) otherwise, 0 from a shift of 16
   EXP[f]  = min(65535, round(65536 * 2^(-f/256)))

so ``g`` is 2^16 ``THRESH / |y/2|``. ``lg(2 THRESH)`` is computed once a
symbol. Unclipped samples, and every sample when ``THRESH`` is 0, take
``w = (65536, 0)``.

Over all inputs, the tables and the scale keep the unrounded magnitude
``g |y/2| / 2^16`` of a clipped sample within -0.61% and +0.53% of ``THRESH``
for ``THRESH`` 1,000 to 32,767, and within -1.30% and +0.44% at 100. Rounding
the output moves its magnitude by at most 0.71 more, so the output lies
within -0.68% and +0.59% of ``THRESH`` at 1,000 to 32,767, and within -2.01%
and +1.15% at 100. Below ``THRESH`` 236 the error can pass 1%, because ``g`` keeps
few significant bits, and at ``THRESH`` 1 a clipped sample can become zero.

Projection lanes
~~~~~~~~~~~~~~~~

On the last pass of each iteration's FFT, each output bin ``z``, after
rounding and saturation, is replaced:

* A bin outside both windows: zero.
* A bin in a window whose slot is not present in the symbol's half, or whose
  partition is disabled in the latched ``PART_EN``: zero.
* A reference carrier: its original value ``X0``.
* A data carrier: each component separately keeps ``z`` where it lies at or
  beyond the original value on the original's side, and is set to ``X0``
  otherwise. For ``X0 >= 0`` that is ``z >= X0``; for ``X0 < 0``, ``z <= X0``.

With the FFT pairing of the last pass (digit 4), at most two bins of either
window meet in one cycle, so the two ports of the intake half give the original
values. The reference model confirms this.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - SRAM read; read data captured beside the macro after its falling-edge output
     - 1
   * - read crossbar and transport to the lanes
     - 1
   * - butterfly adds
     - 2
   * - clip front end (squares, compare, normalize, table); a delay on other passes
     - 4
   * - multiply by the twiddle or the clip scale
     - 3
   * - round, saturate, project
     - 1
   * - write crossbar and transport
     - 1
   * - write register beside the macro; the SRAM takes it on the next edge
     - 2
   * - ``L``
     - 15

Twiddle addresses do not depend on data, so the twiddle reads and the pass-0
rotation run beside the data path and add no latency. The original values for
projection are read from the intake half early enough to meet their bins at
the projection stage.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macros
     - use
     - port 0 (read and write)
     - port 1 (read)
   * - B0 to B7
     - working banks
     - write-back, load, drain zeroing, zeroing sweep
     - pass reads, drain
   * - I0, I1
     - intake halves
     - mapper writes; original values for projection
     - load; original values for projection
   * - T0, T1
     - twiddle copies
     - APB writes (both copies alike); one read a cycle (T0)
     - one read a cycle each

Each macro sits behind a wrapper. The macros give read data after the falling
edge, so read data is registered beside each macro. In ``test_mode`` every
macro is deselected. After reset, a zeroing sweep writes zero to every row of
the eight banks (520 cycles with the write pipeline) before the first symbol can start. The twiddle
table is not cleared by any reset.

Reference model
---------------

The reference model is a SystemVerilog package that the testbench uses
directly. It is bit-exact with the RTL at every stored sample and is written
from this specification alone. ``make model`` runs its own checks, which also
run in CI:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - (bank, row) bijection over 4,096 addresses
     - no collision
   * - distinct banks in every cycle of all 12 passes
     - 8 at PPC 8, 4 at PPC 4; every address once a pass
   * - window bins a cycle in the last FFT pass
     - at most 2 (one of each window)
   * - pass-0 rotation against a direct look-up
     - at most 1 in the last place
   * - unrounded clipped magnitude against ``THRESH`` at 1,000, 2,048, 3,000,
       8,191, 16,384 and 32,767, both ends of every step of ``lg(P)``
     - -0.34% to +0.39% (bound over every ``THRESH`` in *Clip lanes*)
   * - the same at ``THRESH`` 100
     - -1.30% to +0.44%
   * - ``ITER`` 0 output of the MP3 symbol below against a floating-point
       inverse DFT
     - mean error -0.002, RMS 0.71, worst 2.78 in the last place

A full MP3 symbol (458 carriers, QPSK of amplitude 4,096 a component,
reference carriers at subcarriers 280 + 19 p) has an output RMS of 1,937 and a
peak-to-average power ratio of 9.00 dB without clipping. After 32 iterations
at ``THRESH`` = 3,293 (1.7 times the unclipped RMS) the ratio is 6.17 dB. The
first iteration clips 217 samples, the last 320, and all 32 together 9,136.
These figures come from ``make model``.

Rounding is to nearest with halves to even, so it adds no bias. For that
symbol, with ``THRESH`` = 0 and ``ITER`` = 32, the output differs from
``ITER`` = 0 by at most 6 in the last place (3 at ``ITER`` 1), because
projection keeps an error that lies outward. The mean of a symbol's output stays at the rounding floor:
the testbench's ``dc_offset`` run measures 0.000 LSB in I and in Q for one
carrier at ``ITER`` 0, and -0.024 and +0.008 LSB for the full MP3 symbol at
``ITER`` 32, which puts bin 0 at 1.6 against a carrier of 5,793.

``CLIP_COUNT`` counts the samples with ``P > 4 THRESH^2`` in the last clip pass
of a symbol, at most 4,096. Up to release 1.2 it counted them over all clip
passes, at most 131,072.

RTL structure
-------------

The RTL is one module a file in ``rtl/``. The macros, the clock gates and the
synchronizers sit behind the wrappers ``par_sram``, ``par_clock_gate``,
``par_sync`` and ``par_reset_sync``. Cell counts are those of the first
synthesis (run 01), with the modules kept.

.. list-table::
   :header-rows: 1

   * - module
     - contents
     - cells
   * - ``bonnethead_par``
     - top level, reset synchronizers
     - 120
   * - ``par_apb_slave``
     - APB slave in ``pclk``, request and acknowledge handshake
     - 174
   * - ``par_regs``
     - registers, type table behind 16 clock gates, twiddle write port
     - 1,549
   * - ``par_intake``
     - mapper link, window check, presence bits, intake halves I0 and I1
     - 4,736
   * - ``par_engine``
     - the transform engine and the pulse-shaper link
     - 73,707
   * - ``par_sequencer``
     - sweep, load, passes, iterations, drain start, symbol constants
     - 1,069
   * - ``par_addr_gen``
     - addresses, banks and crossbar selects, twiddle exponents, projection modes and original-value reads
     - 5,588
   * - ``par_bank`` (8)
     - working banks B0 to B7 with their capture and write registers
     - 696
   * - ``par_read_xbar``, ``par_write_xbar``
     - crossbars between banks and lanes
     - 3,866
   * - ``par_twiddle``
     - twiddle copies T0 and T1, octant folding, pass-0 rotation
     - 3,863
   * - ``par_butterfly`` (2)
     - radix-4 adds
     - 2,818
   * - ``par_lane`` (8), with ``par_clip_front`` and ``par_cmul``
     - clip front end and the multiplier
     - 53,809
   * - ``par_project`` (8)
     - projection
     - 912
   * - ``par_drain``, ``par_output``
     - drain order and zero write-back, output buffer and port flip-flops
     - 1,720

Verification
------------

The testbench is written from this specification and the interface document
and uses the reference model for every output sample. It runs in Verilator
through the sign-off command and in the project's simulator.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - three MP3 symbols back to back at ``ITER`` 32 with no stall; prints ``FIGURE symbol_cycles``
   * - ``window``
     - a full MP3 symbol, and words at 290, 291, 546 and 547 on both sides
   * - ``iter``
     - ``ITER`` 0 for three symbols, then 32 and 0 again
   * - ``partition``
     - ``PART_EN``, ``THRESH`` and ``ITER`` written during intake and processing, dropped last words, ``RUN`` cleared mid-symbol
   * - ``registers``
     - reset values, read-back, every refused access, error counters, ``STATUS``, ``CLIP_COUNT``
   * - ``stress`` (3 seeds)
     - random back-pressure on both links, symbols of 0, 1, 458 and 512 carriers, duplicates and host-band words
   * - ``resets`` (2 seeds)
     - each reset alone in mid-traffic, both at their minimum length, from a random start state, in each cycle of an APB access, and an access in the first cycle after each reset
   * - ``clip_count``
     - ``CLIP_COUNT`` and ``STATUS.DONE`` at each symbol's end: a read taken in the cycle of the update, two ends with no read between, ``ITER`` 0 to 3 written between symbols, ``RUN`` cleared mid-symbol, each reset alone, and ``rst_n`` after a scan shift. ``STATUS`` read in every ``clk`` cycle around a symbol's end, with ``RUN`` set and with it clear, shows ``BUSY`` or ``DONE``.
   * - ``dc_offset``
     - the mean of a symbol's 4,096 output samples stays within 0.1 LSB of zero in I and in Q, for one carrier at bin 356 at ``ITER`` 0 and for a full MP3 symbol at ``ITER`` 32 and ``THRESH`` 3,293, judged from the output samples alone

Short scripts of the project cover what the sign-off command does not: a scan
shift through all eight chains on the routed netlist, a four-state
simulation of the RTL and of the routed netlist in which no control output is
unknown after reset, the clock insertion and skew at every register and SRAM
clock pin, the floorplan and routing targets, the supply under a model chip
grid on met5, and the equivalence of the routed netlist with the RTL. Each was
seen to fail on a bad input.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 107.163 MHz
     - everything but the APB slave
   * - ``pclk``
     - 50 MHz, asynchronous
     - APB slave and its half of the register handshake
   * - both, in scan shift
     - 25 MHz
     - scan chains (``scan_en`` high)

Every register lives in the ``clk`` domain. The APB slave passes each access
to it through a four-phase request and acknowledge handshake: the request is a
level synchronized into ``clk``, the address and data are held stable while it
is high, and the acknowledge with the read data returns through a synchronizer
into ``pclk``. ``apb_pready`` stays low until the acknowledge arrives.

``rst_n`` and ``presetn`` are active low. Each is asserted asynchronously and
released through a two-stage synchronizer in its own domain. ``test_mode``
bypasses both synchronizers, so the reset ports drive the flops directly.

A reset of one domain alone:

* ``rst_n`` alone clears the engine, the intake, the output link and every
  register. ``map_ready`` and ``ps_valid`` are low while it is asserted. A
  symbol in progress is lost, and both intake halves are emptied. The state of
  ``rst_n`` is synchronized into ``pclk``; while it is seen asserted, the APB
  slave completes every access at once with ``apb_pslverr`` and read data
  zero. An access that was waiting for its acknowledge is completed the same
  way. Every access that has not ended by the third ``pclk`` edge after the
  assertion of ``rst_n``, waiting or new, ends with ``apb_pslverr``. After the
  release, the zeroing sweep runs before a symbol can start.
* ``presetn`` alone clears the APB slave. ``apb_pready`` is low while it is
  asserted. An access in flight is abandoned; the ``clk`` side finishes its
  half of the handshake on its own, and a write that had already reached it
  takes effect. The engine and the links run on.

Each reset must be held for at least 160 ns (eight ``pclk`` cycles, 17
``clk`` cycles), which clears the two synchronizer stages in both domains and
lets the other domain see a reset of ``rst_n`` before it is released. The
cycle counts and the 160 ns minimum reset hold at the rated frequencies, with
any phase between ``clk`` and ``pclk``. An access may start in the first
``pclk`` cycle after ``presetn`` is released, and a mapper transfer in the
first ``clk`` cycle in which ``map_ready`` is high.

High-fanout nets
~~~~~~~~~~~~~~~~

``make high-fanout`` (``scripts/high_fanout.tcl`` and
``scripts/high_fanout_table.py``) traces every net of a final layout through
its buffers and inverters to the loads, and lists each one with more than 256
loads, or more than 16 reset and set pins. For each it gives the loads by
unit, the tree's cells and their area, its levels, the longest chain of tree
cells with its routed wire, and the worst late and early slack over the loads
(recovery and removal on reset pins, setup and hold elsewhere) at ss, tt and ff,
each corner in a session of its own, in three modes: functional with the test
ports held low (as sign-off times it), functional with the test ports free (as
the flow times it) and scan shift. Release 1.4 (run 21's layout) built them so:

.. list-table:: High-fanout nets of release 1.4 (run 21's base layout); slack in ns at ss / ff
   :header-rows: 1

   * - net
     - loads
     - tree cells, area
     - levels, longest chain
     - late slack, functional
     - early slack, functional
   * - core reset (``u_core_reset``'s output, a ``mux2_1``)
     - 2,153: intake 1,034, register file 635, sequencer 266, address
       generator 70, lanes' ``in_reset`` 48, drain 41, others 59
     - 267, 2,271 um2
     - 38, 3,760 um of wire
     - +0.258 / +5.900 (recovery at a lane's ``in_reset``)
     - +0.521 / +0.122 (removal at an intake presence bit)
   * - ``presetn`` side (``u_apb_reset``'s output)
     - 41, all in the APB slave
     - 3, 20 um2
     - 1, 170 um
     - +18.103 / +19.125
     - +0.441 / +0.136
   * - ``scan_en`` (port)
     - 10,436: every scan flip-flop's and clock gate's scan enable; lanes
       4,306, intake 1,249, address generator 1,221, register file 727,
       banks 672, output 609, twiddle unit 601, others 1,051
     - 1,016, 6,305 um2
     - 22, 5,250 um
     - constant in both sign-off modes; +2.712 / +10.921 against the 20 ns
       bound with the test ports free
     - constant; no hold check with the ports free
   * - ``clk`` and the clock gates' outputs (5 nets over 256 loads)
     - 7,350 at ``clk``; 528, 512, 512 behind gates
     - clock tree builder
     - 15 at ``clk``
     - see Clock tree
     - see Clock tree
   * - five select and enable nets in the intake and lanes (an intake word
       index bit, four AND gates)
     - 1,006 and 4 x 513
     - 36 to 85 a net, 259 to 531 um2
     - 4 to 12
     - +0.904 to +3.213
     - +1.400 to +2.853

The flow's extraction reads the core reset's recovery 0.13 ns worse than
sign-off (+0.389 ns, run 21). At 1.4 the timing repair grew the core reset's
tree chain by chain from the first placement, 38 buffers deep, and it grew
``scan_en``'s to 1,016 buffers although sign-off never times that net: both
trees were side effects of repairs aimed elsewhere.

Planned distribution (release 1.5). Release 1.5 builds the trees of the core
reset and ``scan_en`` itself, by ``flow/fanout_trees.tcl``, at placement: after
the global placement and before the first slew repair, on the loads' placed
positions. The script takes out the buffers and inverters that synthesis and
the timing-driven placement put on the net, and cuts the loads into zones by
halving the longer side at the median until a zone holds at most 24 loads
within 250 um (half-perimeter); a ``buf_6`` stands at each zone's centre of
loads. The leaf buffers are zoned the same way, at most eight to a ``buf_8``
within 600 um; the levels above take four ``buf_16`` within twice the span of
the level below, and halves once a level spans 1,200 um, down to one cell. A
trunk of ``buf_16`` repeaters, the first beside the net's driver and the others
at most 500 um apart, takes the signal to that cell, and a branch longer than
500 um gets a repeater halfway. The branches' and the trunk's nets are routed
at twice the spacing of their layers, since at the layers' own spacing the
router found the core reset's top branches open to a glitch of 0.6 of the
supply from switching neighbours. The tree's cells and nets, and the driver's
own net, are then marked untouchable, so no later repair rebuffers or resizes
them; the repairs may still size the driver.

On the core reset the tree takes the 2,135 reset and set pins alone. Its 18
other loads are data inputs of logic that reads the reset (the gate enables of
the register file and the intake, a few state bits): they hang behind a
``buf_4`` (or, for the inverted ones, an ``inv_4``) of their own beside the
driver, and the timing repair serves them as any data path. The expected
result is about 180 cells on six levels and a short trunk for the core reset
and about 640 on eight levels for ``scan_en``, with the reset's recovery slack
at ss over 2 ns, so that the worst setup path at ss is a register or port path.
The removal slack falls with the shorter tree; it must stay positive at ff,
with the hold margin that the repair keeps elsewhere.

``test_mode`` selects ``rst_n`` in place of the synchronizer's output at the
same multiplexer, so the same tree serves the bypass; its bound is the 20 ns
of the reset ports. In scan shift the resets are held inactive and
``scan_en`` is constant, so neither tree is timed there; the tree only has to
settle ``scan_en`` before the capture cycle, which the 20 ns bound with the
test ports free covers. The reset's release stays on the synchronizer's
output: no register is added and the RTL is unchanged, so the reset rules
above (160 ns minimum, first transfer after the release) stand as they are.
The ``presetn`` side (41 loads, one level, over 18 ns of recovery slack) and
the five data-select nets (over 0.9 ns of setup slack at ss) stay with the
repairs; the clock nets stay with the clock tree builder.

Result (release 1.5, run 24's base layout; ``make high-fanout`` on the flow's
own extraction, which reads setup 0.2 to 0.3 ns worse than sign-off):

.. list-table:: Planned trees of release 1.5; slack in ns at ss / tt / ff, functional mode
   :header-rows: 1

   * - net
     - cells, area
     - levels (longest chain)
     - recovery
     - removal
     - setup and hold at its other loads
   * - core reset, 2,135 reset and set pins and 18 data loads
     - 185 cells, 2,440 um2: 139 ``buf_6`` leaves, 24 ``buf_8``, 16 ``buf_16``
       branches and repeaters, a trunk of 2, the data loads' buffer and
       inverter (which the repairs resized), and 2 repair buffers behind them
     - 10 from the multiplexer (7,865 um of wire)
     - +2.780 / +5.695 / +6.880
     - +3.216 / +1.714 / +1.080
     - setup +4.205 / +6.570 / +7.479, hold +2.888 / +1.425 / +0.853
   * - ``scan_en``, 10,436 scan-enable pins
     - 642 cells, 8,312 um2: 517 ``buf_6`` leaves, 76 ``buf_8``, 49 ``buf_16``
       branches, repeaters and a trunk of 3
     - 14 from the port (9,223 um of wire)
     - constant in sign-off's modes
     - constant
     - against the 20 ns bound with the test ports free: +4.741 / +9.464 /
       +11.558; 5.9 ns from the port to the last pin at ss, 2.1 ns at ff

Against release 1.4 the core reset's tree has 185 cells in place of 267 and
10 levels in place of 38, and its worst recovery at ss rose from +0.258 to
+2.780 ns on the same extraction; its removal at ff from +0.122 to +1.080 ns.
``scan_en``'s tree has 642 cells in place of 1,016 and 14 levels in place of
22, but 8,312 um2 in place of 6,305: its leaves are bound by the 0.75 ns slew
limit, and each of the 24 loads of a leaf is a scan-enable pin spread over up
to 250 um. The two trees together take 10,752 um2 against 8,576 um2 at 1.4.
The ``presetn`` side is as at 1.4 (41 loads, 2 cells, removal +0.128 ns at
ff).

Test
----

Eight scan chains use scan flip-flops, about equal in length, with no chain
crossing between ``clk`` and ``pclk`` and none ending on a synchronizer's
first stage. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind a
wrapper, with their test enable on ``scan_en``. In ``test_mode`` the reset
synchronizers are bypassed and every macro is deselected. ``scan_out`` is low
until scan is inserted.

From release 1.5 ``scan_en`` reaches the 10,436 scan-enable pins of the scan
flip-flops and clock gates through a planned tree (*High-fanout nets*), built
at placement and kept from the repairs. Sign-off holds ``scan_en`` constant in
both of its modes, so the tree is timed only in the flow's functional mode with
the test ports free, against the 20 ns bound of the test ports: ``scan_en``
must settle at every pin within that bound before a capture edge, and must not
change within it after one. The tree meets the 0.75 ns slew limit of the
design at every pin.

Power
-----

Release 1.0 draws 304.3 mW at tt_025C_1v80 in the testbench's sustained
workload, with each SRAM counted at its typical Liberty plus the 4 mW that the
specification assumes. Release 1.1 draws at most 273.8 mW in the same
workload, counted the same way, with the same function, ports, throughput and
targets. ``scripts/power_breakdown.py`` splits the sign-off command's
per-instance report by kind and by unit.

.. list-table::
   :header-rows: 1

   * - group at 1.0
     - cells
     - mW
   * - SRAMs, Liberty part (plus 48 mW assumed)
     - 12
     - 71.4
   * - flip-flops
     - 10,359
     - 58.6
   * - timing-repair buffers
     - 19,416
     - 42.1
   * - other synthesized logic
     - 53,530
     - 33.1
   * - clock tree
     - 1,064
     - 27.2
   * - logic rebuilt by the timing repair
     - 34,824
     - 20.9
   * - slew, capacitance and fanout repair
     - 1,270
     - 2.8

The eight clip front ends (squarers, power sum, normalizer, log table, ratio,
gain table and scale) take 26.2 mW. Their result is used only in the clip
pass, one pass in twelve, yet the butterfly outputs at their inputs change on
every cycle. The 1,024 intake presence bits take 5.2 mW and the 528 output
buffer flip-flops 2.3 mW, although they are written on about 0.2% and 2% of
the cycles. The gated clock nets count in the measured power: at 1.0 the 512
carrier-type flip-flops behind their 16 gates draw 0.001 mW in the workload.

Clock gating
~~~~~~~~~~~~

Every gate is a ``sky130_fd_sc_hd__sdlclkp`` behind the clock-gate wrapper,
with its test enable on ``scan_en``. Each enable is high in the same cycle as
the writes that it lets through, and its timing is the gate's setup check,
which sign-off times at every corner.

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - flip-flops
     - enable
   * - clip front end, stages 1 to 4
     - 8, one a lane
     - 960 (120 a lane)
     - the lane's clip window
   * - intake presence bits
     - 2, one a half
     - 1,024
     - ``keep && fill_half == h`` or ``half_release[h] && closed[h]``, or
       reset
   * - output buffer
     - 1
     - 528
     - ``arrive_valid``

With the 16 gates of the carrier-type table, 3,024 of about 10,400
flip-flops are gated. The four-cycle delay of the sample beside the front end
stays ungated, since the multiplier takes it on every pass.

**Clip window.** The address generator sends the clip flag of its stage 7,
one cycle ahead of ``lane_clip``. Each lane registers it into ``clip_now``,
which then equals ``lane_clip``, and delays that through four more flip-flops.
All five have a reset. The gate opens when any of the five is high, so the
front's stages are clocked from the first clip sample until four cycles after
the last. In those four cycles the front's compare flag is low, so the lane
leaves the window with its clip flag low and its scale at unity (65,536). The
two lanes without a twiddle (output 0 of each butterfly) multiply by the scale
on every pass, so that matters.

**Reset.** While ``rst_n`` is asserted the gate is held open (and for the
first edge after its release, since the reset flag is a register), and the
clip flag is low, so the four stages flush to a low flag and unity scale. A reset
of 160 ns gives 17 clock edges for the four that this needs. A reset in the
middle of a clip pass therefore also leaves the lanes ready for the next
symbol, whose first passes may be non-clip passes or, at ``ITER`` 0, all of
them.

**Presence bits and output buffer.** The bits and the buffer entries keep
their own set, clear and write logic. The gates only stop their clock on the
cycles in which none of them can change. Their enables come from registers of
the intake and of the output stage, and from the sequencer's registered
release. The presence gates are also open while ``rst_n`` is asserted, as the
carrier-type gates are.

**Checks.** Assertions in the RTL fail a simulation when a lane's clip window
is out of step with ``lane_clip``, when a lane's front is not flushed outside
its window, when a presence bit would change behind a closed gate, or when the
output buffer is written behind one. Each was seen to fail on a broken
enable.

A gate that never closes changes no output, only power, so the testbench
cannot see it and the mutation draw leaves such faults alive.
``make gating-check`` drives one lane of each kind through clip passes of 1
to 48 samples, gaps, scan stretches and resets in mid-pass, and counts the
front's gated clock edges against its own model of the window: a pass of N
samples gets N + 4 edges, a reset of H cycles H + 1, and no edge falls
outside them. It also compares every sample outside the window with a
reference multiply at unity scale. ``make test-gating-check`` plants a window
stage stuck at 1 and a reset flag stuck at 1, and sign-off's ``faults`` check
plants the same two patches, and each must fail.

Operand isolation
~~~~~~~~~~~~~~~~~

Each squarer takes its input ANDed with ``clip_now``, so that outside the clip
window the squarers, the power sum and the normalizer see zeros. The AND adds
one gate to the path from the butterfly register to the squares' register,
which must keep positive setup slack at ss in sign-off.

Timing repair
~~~~~~~~~~~~~

At 1.0 the repair kept 0.4 ns of setup in hand on global routes, because the
flow's own extraction at ss read up to 0.37 ns worse than the global routes'
estimates on a few lane-multiplier endpoints. Sign-off reads the same layout
0.17 to 0.19 ns better than the flow's extraction, and against sign-off the
estimates are 0.1 ns pessimistic on average and at most 0.24 ns optimistic
(on SRAM read paths), over every endpoint of the 1.0 layout. Calibrating the
layers' values did not narrow that spread, so the estimates stay as they are
and the margin is cut to 0.3 ns, which covers their optimistic tail and keeps
the flow's own routed report positive. The recovered area must keep the
outline's 54% within 0.5 points, or else the outline is derived again at 3.2:1.

Release 1.4 cuts the margin to 0.1 ns (section Area). The optimistic tail lies
on the SRAM read paths, which keep about 1.8 ns of setup at ss, so the margin
need only cover the average, and the flow's own routed report may then read a
little below sign-off's figure. The routing stage's repair changes the cells of
failing paths alone, and the repair of every stage runs at the tool's high
effort.

Clock tree
~~~~~~~~~~

Each SRAM clock pin is driven by a buffer of its own, which the tree builder
balances as it balances a register's clock pin. At 1.0 that put the macro pins
last (4.478 ns at ss, 22 ps inside the 4.5 ns limit). Driving those buffers
from the net above their leaf buffers made the macro pins far later, since the
upper nets reach far, and was dropped. With the gates in, the tree built as at
1.0 puts the latest pin at 4.328 ns at ss, a register's, with 0.562 ns of skew
(run 10).

The leaves of the main tree are ``buf_12``. Left to choose, the tree builder
took small buffers for the leaves on some placements: 1,649 leaves at 1.4, and
on the first layout of 1.6 1,049 leaves of ``buf_4``, ``clkbuf_4`` and
``buf_2`` with six to eight sinks each, which drew 1.1 mW more than a tree of
``buf_12`` leaves with about 23 sinks each (run 26).

Expected saving
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - mW
   * - clip front gating and isolation (at most 24.2 from a 7.8% duty)
     - 20 to 23
   * - presence bits
     - 4.5 to 5
   * - output buffer
     - 2
   * - tree buffers behind the gates
     - 2 to 3
   * - less repair with the smaller margin
     - not estimated
   * - window flip-flops, gates and AND gates added
     - -0.5 to -1

Gating and isolation give 28 to 32 mW, or 272 to 276 mW, which is not enough
margin on its own, so release 1.1 counts on the repair change as well. Run 10
measured 273.7 mW with the gating alone and 269.0 mW with the margin cut to
0.3 ns.

Area
----

At release 1.2 the base held 990,172 um2 of standard cells (taps, decap and
fill aside) for 84,461 synthesized cells of 714,858 um2: the layout added 38.5%
to what synthesis built. ``make area-table`` counts a base layout's cells by
cause (``scripts/area_table.py``). It compares the final layout with the
synthesized netlist, so that a kept cell counts at its synthesized size and
each later change counts on its own row, and it stops unless the rows add up
to the layout's own total. Combinational cells of the flat netlist get the
unit of the nearest register, macro or output port that they drive. With
``AREA_BUILD`` it counts another build, such as release 1.2 rebuilt from its
commit (run 19).

.. list-table:: Standard cells of the base by cause (um2): release 1.2 (run 19), 1.4 (run 21) and 1.5 (run 24)
   :header-rows: 1

   * - cause
     - 1.2 cells
     - 1.2 area
     - 1.4 cells
     - 1.4 area
     - 1.5 cells
     - 1.5 area
   * - synthesized logic kept, at its synthesized size
     - 67,565
     - 584,154
     - 58,210
     - 536,610
     - 59,654
     - 547,689
   * - of which the eight lanes
     - 42,892
     - 320,651
     - 36,468
     - 292,277
     - 37,584
     - 301,354
   * - scan flip-flops in place of plain ones
     - (10,407)
     - +65,154
     - (10,409)
     - +65,166
     - (10,409)
     - +65,166
   * - sizing of kept cells, up and down
     - (10,872)
     - +14,165
     - (11,117)
     - +8,219
     - (12,227)
     - +9,220
   * - clock tree, clock gates and ties
     - 1,487
     - 21,061
     - 2,175
     - 22,004
     - 1,018
     - 18,848
   * - planned trees of the core reset and ``scan_en``
     - -
     - -
     - -
     - -
     - 825
     - 10,744
   * - slew, capacitance and fanout repair
     - 1,131
     - 7,117
     - 1,200
     - 8,011
     - 1,053
     - 7,776
   * - setup repair buffers
     - 19,067
     - 115,792
     - 16,242
     - 99,708
     - 14,083
     - 84,532
   * - hold repair
     - 118
     - 491
     - 94
     - 369
     - 76
     - 318
   * - port buffers
     - 125
     - 898
     - 147
     - 1,050
     - 127
     - 848
   * - antenna buffers and diodes
     - 188
     - 1,278
     - 208
     - 1,225
     - 180
     - 1,007
   * - rebuilt cones, as built
     - 31,163
     - 174,107
     - 32,034
     - 179,446
     - 29,843
     - 167,259
   * - the synthesized cells that they replaced (not added)
     - (16,867)
     - (130,190)
     - (31,129)
     - (218,925)
     - (29,685)
     - (207,846)
   * - spare clusters
     - 918
     - 5,956
     - 918
     - 5,956
     - 918
     - 5,956
   * - total
     - 121,762
     - 990,172
     - 111,228
     - 927,764
     - 107,777
     - 919,364

Synthesis built 84,461 cells of 714,858 um2 at 1.2 and 89,368 cells of 756,049
um2 at 1.4, where it plans for the layout's wires (below).

Setup buffers
~~~~~~~~~~~~~

The setup buffers were placed by the timing-driven global placement, before
the clock tree: the placement stage already holds 19,558 of them (107,868
um2), and the later repairs took out about as many as they put in (5,260 out
and 4,845 in at the tree, 722 out and 3,188 in on the global routes). They
sit in 10,845 trees of the repair's buffers. By span, 20,000 um2 lie in trees
under 100 um, 25,500 in trees of 100 to 300 um, 44,100 in trees of 300 to
1,000 um and 33,300 in longer ones, and by sinks 59,000 um2 lie in trees of
one to four sinks. The lanes' own nets hold 43,300 um2, the address
generator's 8,400 and the nets between banks and macros 12,500. The largest
tree is ``scan_en`` (1,002 buffers, 6,300 um2). Most roots are weak drivers:
scan flip-flops of drive 1 and AOI gates of drive 1, whose loads and wires the
first, rough placement stretched. A placement without those buffers got them
back as slew and capacitance repair (52,000 to 76,000 um2, run 20).

Rebuilt cones
~~~~~~~~~~~~~

The repair rebuilt 31,163 cells (174,107 um2) in place of 16,867 synthesized
cells (130,190 um2), 94% of it in the lanes, so the rebuilt logic cost 43,917
um2 more than synthesis had built. The deepest chains of rebuilt cells (over
32 on one path, at 84 endpoints) are the lanes' products and squares. At
placement, before any cone was rebuilt, 96% of that area drives endpoints
with 0.3 ns of setup slack or more: the repair sizes and rebuilds all cells
together, mostly on paths that met.

Synthesis met the clock by its own estimate of the layout with 0.12 ns to
spare, and the placed netlist then missed it by 0.31 ns behind the tree and
by 0.89 ns on the global routes, before each repair.

Repair margin
~~~~~~~~~~~~~

The routing stage was asked for 0.3 ns of setup in hand, and the repair itself
aims up to 1% of the period further. From -0.89 ns on 292 endpoints it went
to +0.38 ns, resized 31,740 cells, rebuilt 11,467 cones and added 3,188
buffers, 57,000 um2 in all (1.3% of the design with its macros). The base
then ended at +0.440 ns at ss in sign-off.

Causes and fixes
~~~~~~~~~~~~~~~~

Each idea was judged on a whole layout of the flow, which routes this block
in two to three minutes, with the table run on the result (run 20). The
figures repeat exactly at a fixed thread count, but a change anywhere draws
the repair anew, and repeated draws of one setting spread by about 10,000
um2.

.. list-table::
   :header-rows: 1

   * - cause
     - fix
     - expected
     - measured (run 20)
   * - synthesis plans the lanes' arithmetic for wires that the layout does
       not give, and the repair rebuilds it larger
     - synthesis plans ``clk`` with 1.0 ns of setup uncertainty, the miss
       that the placed netlist showed (``constraints/bonnethead_par.synth.sdc``)
     - fewer rebuilt cones, for more synthesized area
     - 986,965 to 971,872 um2 (synthesized cells +41,191, rebuilt cells
       162,532 to 60,364)
   * - the repair rebuilds cones larger than synthesis made them
     - the repair runs at high effort, which rebuilds them smaller and places
       again around the new logic
     - the rebuilt cones' net cost (+43,917 um2) turned around
     - 956,998 to 927,254 um2, and 921,669 um2 in a second draw, whose
       rebuilt cones took 42,052 um2 less than the cells they replaced
   * - the routing stage keeps 0.3 ns in hand, which sign-off does not need
     - 0.1 ns, with the SRAM read paths' slack covering the estimates'
       optimistic tail (*Timing repair*)
     - the routing stage's repair area, up to 57,000 um2
     - 971,872 to 944,940 um2
   * - the routing stage's repair resizes all cells together, mostly on paths
       that met
     - the routing stage changes the cells of failing paths alone
     - the routing stage's area, 5,000 to 23,000 um2 in the trials
     - 2,220 um2 added at routing, against 5,074

Scan (+65,154 um2) is the price of the eight chains and stays. The spare
clusters keep release 1.2's mix and count. Three attempts at the placement's
buffers left them as they are: placement without timing (1,002,097 um2),
placement without its buffering passes (968,533 and 942,838 um2, with the
slew repair's buffers in their place) or with its second pass alone (934,472
and 938,890 um2), and a denser placement (963,423 um2 at
a target density of 0.75, within the spread of the draws). A larger cluster
size for the clock tree's leaves gave more clock area, not less.

The target is at most 911,000 um2 in the base with the spares in, 8% below
release 1.2. The fixes above add up to about 920,000 um2 in the trials, short
of it by some 9,000 um2 (1%). What is left above the target lies in the
placement's buffers for weak drivers and in scan, which the attempts above did
not reduce.

Result
~~~~~~

Release 1.4's base holds 927,764 um2 of standard cells (run 21), 62,408 um2
or 6.3% less than release 1.2, and 16,764 um2 (1.8%) above the target, which
stays open. Against 1.2, the setup buffers fell by 16,084 um2, sizing by
5,946, and the rebuilt cones now take 39,479 um2 less than the synthesized
cells they replace, where at 1.2 they took 43,917 more; synthesis builds
41,191 um2 more for it. The routing stage added 2,220 um2. What limits the
figure is the placement's buffering of weak drivers over the first rough
placement (99,708 um2), which four attempts of run 20 moved into other repairs
without shrinking it, and scan (65,166 um2), which the eight chains need.

Release 1.5 plan
~~~~~~~~~~~~~~~~

Release 1.4's attempts changed placement and repair settings. Release 1.5
attacks the cause that its table names: 99,708 um2 of setup buffers, most of
them behind drivers of drive 1 whose loads the placement stretches. Traced to
their roots in a 1.5 trial layout (the planned trees in, 93,193 um2 of setup
buffers), 32,365 um2 of them stand behind flip-flops of drive 1, 18,175 um2
behind combinational cells of drive 1 and 9,082 um2 behind those of drive 2.
Of the 8,529 flip-flops of drive 1 in that layout, those whose output spans
less than 100 um (half-perimeter over the flip-flop and every load behind
its buffers) have buffers in 1% of cases, 100 to 200 um in 86%, and every one
above 200 um (2,461 flip-flops). The repairs size combinational cells, but
behind a register they buffer: the buffer costs 6.5 um2 on average, where the
register's drive 2 costs 1.25 um2 more than drive 1 and drive 4 3.75 um2.

.. list-table::
   :header-rows: 1

   * - cause (1.4 table)
     - fix
     - expected
   * - setup buffers behind flip-flops of drive 1 (about 32,000 um2)
     - size each flip-flop of drive 1 at the cause, by the reach of its
       output on the rough placement, before the timing-driven placement
       buffers it: over 100 um or 8 loads drive 2, over 400 um or 16 loads
       drive 4 (``size_registers`` in ``flow/scan.tcl``)
     - about 2,900 flip-flops for some 6,400 um2, against most of the
       buffers behind them: 5,000 to 15,000 um2 less
   * - the placement stretches the loads of weak drivers
     - weight the late nets harder in the timing-driven placement (net
       weight limit 10, the latest 20% of nets), so that their loads stay
       near
     - fewer buffers on the nets that the placement weights
   * - the repairs' trees on the core reset and ``scan_en`` (8,576 um2)
     - the planned trees of *High-fanout nets*
     - about the same area: ``scan_en``'s leaves are bound by the slew
       limit, not by fan-out; the trees are there for timing
   * - scan (65,166 um2)
     - none: the eight chains need every flip-flop's scan twin
     -

The target stays at most 911,000 um2 in the base with the spares in. Draws
of one flow spread by about 10,000 um2 (run 20), more than some of these
savings, so each fix is judged over three placements drawn with different
seeds.

Result of release 1.5
~~~~~~~~~~~~~~~~~~~~~

Release 1.5's base holds 919,364 um2 of standard cells (run 24), 8,400 um2
less than release 1.4 and 8,364 um2 (0.9%) above the target, which stays open.
Of the three attempts at the causes above (run 23), sizing the flip-flops at
the cause gave what it was built for: over three placements drawn with
different seeds it took 7,000 um2 of setup buffers away for 3,000 um2 of
register area and 0.1 ns more setup, but the cones that the repair rebuilds
and the logic it keeps moved by more than that from draw to draw (918,152 to
925,622 um2 with it, 919,912 to 935,421 um2 without). Weighting the late nets
in placement made the layout larger at the clock tree stage and was dropped.
The planned trees take 10,752 um2 against the 8,576 um2 of the repair's trees
at 1.4. The release draw is the flow's own (seed 1), not the best of the
three.

Against 1.4 the setup buffers fell from 99,708 to 84,532 um2 and the clock tree
from 21,178 to 18,026 um2 (535 leaf buffers in place of 1,649); sizing rose
from 8,219 to 9,220 um2, and the kept logic and the rebuilt cones traded
places (547,689 and 167,259 um2 against 536,610 and 179,446). What limits the
figure: setup buffers behind drivers of drive 1 (44,499 um2, of them 22,804
behind flip-flops: of the 9,561 flip-flops of drive 1 in the netlist the flow
sized 2,923 up and the repairs took some 800 back down, and the 1,132 still at
drive 1 whose outputs span over 200 um in the final placement are all
buffered, the rough placement having put their loads nearer), scan
(65,166 um2), and a
spread between draws of about 17,000 um2, twice the figure's distance from the
target.

Floorplan
---------

The core is 5,111.1 x 1,596.6 um (11,111 sites by 587 rows, 3.2:1), with the
long side east-west, and the die adds a margin of 10.12 um east and west and
10.88 um north and south (5,131.3 x 1,618.4 um, 8,304,496 um2). The outline is
set for 54% utilization of cells, taps and macros over the core. Release 1.4
derived it again from the area that the section Area recovered. Releases 1.0
to 1.3 had a core of 5,143.7 x 1,607.5 um (11,182 sites by 591 rows) and a die
of 8,413,537 um2.

.. list-table::
   :header-rows: 1

   * - band, north to south
     - height (um)
     - contents
   * - north channel
     - 110 (109.4 as placed)
     - mapper pins and port flops, intake write logic, write registers of B0 to B3
   * - north macro row, mirrored (MX)
     - 416.5
     - I0, I1, B0, B1, B2, B3
   * - centre band
     - 544 (542.6 as placed)
     - capture registers, crossbars, lanes, twiddle unit, carrier table, sequencer
   * - south macro row (R0)
     - 416.5
     - T0, T1, B4, B5, B6, B7
   * - south channel
     - 110 (111.6 as placed)
     - write registers of B4 to B7, twiddle load

A west zone of 360 um holds the APB slave, the registers, the crossings, the
resets and test control. Six macro columns follow, with 100 um gaps: I0 over
T0, I1 over T1, then B0 to B3 over B4 to B7, in the order of the data flow.
Read and write requests are registered beside each macro. The east channel
holds the output stage and, in the base revision, the pulse-shaper pins at the
east end of the south edge. The orientations turn every ``dout1`` edge toward
the centre band.

The widths add up to 360 + 6 x 683.1 + 5 x 100 = 4,958.6 um before the east
channel, so the core leaves 152.5 um there (185.1 um before release 1.4). Its
last 40 um (87 sites) are the
east reserve: hard blockages fill every row of it between the taps, so that
placement, repair and legalization leave it empty for the port flops and
buffers of the I/O ECO, which removes them. The heights add up to
2 x 110 + 2 x 416.5 = 1,053.1 um besides the centre band, which gets the
remaining 543.6 um. Each macro's top edge is snapped to 0.8 um above a multiple
of 6.9 um, which routed clean, so the channels come out at 109.4 and 111.6 um and
the centre band at 542.6 um.

The macros take 3,414,462 um2. With about 920,000 um2 of routed cells (run
20) and taps at 0.94% of the core, the cells, taps and macros need a core of
about 8,170,000 um2 at 54%, which at 3.2:1 is 5,113 x 1,598 um; snapped to
sites and rows that is the core above. The first layout of this outline holds
927,764 um2 of cells and 76,777 of taps, 54.15% of the core. The floorplan
check holds the final layout to 54% within 0.5 points. One row of the outline
is worth 0.09 points, and the draws of the repair move the cell area by about
0.1 points, so the tolerance keeps the outline within a few rows of the target
while leaving room for the repair of a later run.

Signals use met1 to met4, and met5 belongs to the chip grid, so the block
draws nothing there. The grid has met1 rails and met4 straps of 1.6 um on a
54.28 um pitch, VDD and VSS alternating, and the met4 straps are the supply
pins. The macros' rings are sealed by their own obstructions on met1 to met4
and can be joined only by a via from met5, so the met4 sides of each ring are
supply pins as well, and the chip grid feeds each macro over them. Inside the
block each macro ring is therefore a supply part of its own, joined to the
rest by the chip grid. Static drop is at most 3% a rail, with 4 mW for each
macro.

The logic switches about 0.53 nF in a cycle of the workload (184.9 mW of the
304.3 mW at tt_025C_1v80 with the SRAMs aside, over the square of 1.8 V and
107.163 MHz). Decap cells of ten times that, 5.3 nF, are placed where the
static drop is highest, so that one cycle's charge would pull a rail down by
less than 10% even if neither the grid nor the idle logic supplied any of it.
They stay out of the east channel, east of the last macro column, whose free
sites the I/O ECO needs for its buffers. Every other free site takes a plain
fill cell, which carries the rails and the wells. Release 1.0 put a decap cell
into every free site (295,000 cells, about 12 nF), with no limit that asked
for that much decoupling. Their shapes made the two local-interconnect rules
that take most of the kit's DRC deck's time (li.3 and li.5) run two and four
times as long as with plain fill in a window of the layout; over the whole
layout, the change took the deck's time down by 16%.

After detailed routing, each router contact between li1 and met1 is held
against the contacts of the cells' layouts, which the cells' LEF partly leaves
out (``sdfstp_1`` has one beside ``SET_B``). A router contact that overlaps one
merges with it into a cut longer than the kit allows (ct.1_b), and one nearer
than 0.19 um breaks the spacing (ct.2). Each such net is routed again with the
cell's contact as an obstruction on mcon; release 1.6 had one, a leaf net of
the core reset's tree.

The ``clk`` pin is on the west edge. A trunk of four inverters carries the
clock to a tap in the middle of the core (x = 2,566 um), and a balanced tree
spreads from there.
Insertion delay is at most 4.5 ns and skew at most 0.6 ns, at every register
and macro clock pin.

Spare cells
-----------

From release 1.2 the base layers of both revisions hold spare cells, so that a
later change of function can be made in the metal layers alone (met1 to met4
and their vias; met5 belongs to the chip grid). A metal-only change can use only the
cells that the base layers already hold, so the kinds, the count and the
places are set here.

Kinds and mix
~~~~~~~~~~~~~

Every cluster holds the same 27 cells:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - a cluster
     - all 34
     - what a late fix uses it for
   * - flip-flop with asynchronous reset
     - ``dfrtp_1``
     - 2
     - 68
     - a register bit: a status flag, a setting bit, a count's enable stage
   * - two-input NAND
     - ``nand2_1``
     - 3
     - 102
     - an enable, a set or clear term, a decode
   * - two-input NOR
     - ``nor2_1``
     - 3
     - 102
     - the same in the other polarity
   * - AND-OR (inverted)
     - ``a21oi_1``
     - 2
     - 68
     - a flag's next state (set, or hold and not clear), a read-back bit
   * - OR-AND (inverted)
     - ``o21ai_1``
     - 2
     - 68
     - the same in the other polarity, a gated condition
   * - two-input multiplexer
     - ``mux2_1``
     - 2
     - 68
     - a selected source, a hold loop, a read-back select
   * - XOR
     - ``xor2_1``
     - 2
     - 68
     - a compare bit, an inverted condition under control
   * - inverter, two drives
     - ``inv_1``, ``inv_4``
     - 2 + 1
     - 102
     - a polarity, a load that a weak gate can't drive
   * - buffer, two drives
     - ``buf_1``, ``buf_4``
     - 2 + 1
     - 102
     - a delay on a short path, a repeater on a long metal route
   * - tie
     - ``conb_1``
     - 1
     - 34
     - its low output ties the cluster's spare inputs; a patch takes a 0 or a 1 from it
   * - antenna diode
     - ``diode_2``
     - 4
     - 136
     - antenna repair of rerouted nets, since a metal-only change can add no cell

The mix follows the fixes that a block like this one meets late. A register
bit in the register file, with its set, clear and read-back, takes a
flip-flop, an AND-OR or OR-AND for the next state, and a gate or a
multiplexer into the read-back path. A counter's enable or a compare in the
engine's control takes a NAND or NOR, an XOR and perhaps a multiplexer. An
inverted or gated condition in a lane, the intake or the output stage takes an
inverter and a NAND or NOR. One cluster holds two fixes of the first kind, or
three or four of the others. The flip-flops are of the kind that synthesis
gives the RTL's registers with an asynchronous reset (``dfrtp``, before the
scan swap); they are no scan flip-flops, so a register built from one is off
the scan chains, and the change that uses it lists the loss of coverage.
From release 1.5 the core reset reaches its loads through a planned tree whose
cells and nets are marked untouchable (*High-fanout nets*). A change that
gives a spare flip-flop the core reset joins its reset pin to the nearest
leaf net of that tree, and must first clear that net's mark, or the layout
tool refuses the connection.

The 34 clusters hold 918 cells: 748 gates and flip-flops, 34 ties and 136
diodes. That is 1.09% of the 84,461 synthesized cells, and 5,956 um2 of cell
area, or 0.07 points of utilization, so the outline stays as set (Floorplan).

Where they go
~~~~~~~~~~~~~

Fourteen sites are set by the plan: one in the west zone (APB slave, crossings,
resets, test control), one at the register file, one at the output stage, one
at the east end of the centre band beside the pins of the I/O revision, and
five along each macro channel, 680 to 1,270 um apart. Those at x = 1,130 um
in the north channel and x = 4,700 um in the south channel sit at the
intake's and the output stage's pins. The channels hold the write registers of
the banks, the intake's write logic and the twiddle load, about 2,000 cells in
all, which with clusters in the centre band alone would lie up to 1.6 mm from
one. The other 20 sites
follow the logic: they are the centres of a k-means clustering (Manhattan
distance) of the logic cells of a base layout of the release 1.4 outline
(run 20), which puts them through the lanes, the crossbars, the twiddle unit
and the sequencer. ``scripts/spare_sites.py`` draws all 34 from that layout,
keeps the best of eight random starts by the reach of 95% of the cells, and
writes them into the layout settings. Release 1.2's sites came the same way
from the release 1.1 layout.

No site lies east of the last macro column: the east channel stays free for
the I/O revision, as the Floorplan section sets.

.. list-table::
   :header-rows: 1

   * - clusters
     - sites (x, y in um of the die)
     - serve
   * - 0 to 3
     - (300, 700), (760, 650), (3,880, 720), (4,650, 700)
     - west zone, register file, output stage, east end of the centre band
   * - 4 to 8
     - (450, 1,560), (1,130, 1,560), (2,400, 1,560), (3,600, 1,560), (4,600, 1,560)
     - north channel, intake pins at 1,130
   * - 9 to 13
     - (450, 60), (1,150, 60), (2,400, 60), (3,600, 60), (4,700, 60)
     - south channel, output pins at 4,700
   * - 14 to 23
     - (680, 920), (860, 810), (890, 990), (1,320, 650), (1,320, 920),
       (1,560, 710), (1,720, 970), (1,860, 660), (2,030, 860), (2,230, 640)
     - centre band, west half: intake's read side, sequencer, twiddle unit, first lanes
   * - 24 to 33
     - (2,350, 930), (2,610, 710), (2,750, 950), (2,910, 660), (3,060, 930),
       (3,190, 680), (3,370, 940), (3,470, 650), (3,660, 880), (3,720, 650)
     - centre band, east half: lanes, crossbars, address generation, bank requests

The reach of a cluster is the Manhattan distance from a logic cell to the
nearest cluster's spares. Every logic cell is within 800 um of a cluster, and
95% of them within 300 um; since every cluster holds every kind, this holds
for each kind. A spare lies within 60 um of its site. By estimate, a metal
route of 800 um adds about 160 fF and, from a ``nand2_1`` at ss, about 1 ns,
which the control paths that late fixes touch can carry in a 9.33 ns cycle.

How they sit
~~~~~~~~~~~~

- The placement step inserts them (``flow/spares.tcl``) after the
  timing-driven global placement, before the first repair and legalization.
  The scan chains are stitched before that, so no spare is on a chain. Each
  cluster is laid out in rows of 24 um round its site, legalization moves its
  cells to free sites, and they are then fixed in place, so that the tree's,
  the repair's and the I/O revision's legalization leave them where they are.
- Every spare and every tie net is ``dont_touch``: repair neither sizes,
  buffers nor removes them.
- Every input but a diode's is tied to the low output of its cluster's tie
  cell: the flip-flops' D, clock and reset pins too. A spare flip-flop is thus
  held in reset with its output at 0, has no clock, and is off the clock tree.
  A metal change frees an input by cutting it from the tie net. The tie's high
  output stays open, as do all outputs. A diode's pin stays open: a diode has
  no gate, and a change connects it to the net it protects.
- The tie cells get the same padding as synthesis's ties (npc.2), and fill
  cells beside them.
- Their leakage is counted in power, as every cell's is. A spare flip-flop has
  no clock, so timing has no path through it.
- The I/O revision's script holds every cell off the links' paths, spares
  included, so its layout has the base's spares in the base's places. Its
  count of changed cells counts the spares among the base's cells (918 of
  about 121,700).

An own check (``make check-spares``) counts the spares of the final layout by
kind and cluster against this plan, checks their places, ties and open
outputs, that none is on a clock net or a scan chain and none is in the east
channel, and the reach. ``make test-check-spares`` shows it fail on a layout
without cluster 5 and on one with a spare input left open.

What the next release needs of them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The patch: synthesize the new RTL with the project's script, compare the
  fan-in cones of its registers with the start's (register names match, gate
  and net names don't), and write the changed logic in the kinds of the mix.
  Map each gate onto a free spare of its kind, from the cluster nearest the
  changed logic outwards. Cut the used spares' inputs from the tie net and
  connect them, tie every input that the change leaves without a driver to a
  tie cell's output, and leave removed logic in place, disconnected and tied.
  Only the changed nets are routed again.
- A spare flip-flop joins the clock at a leaf net of the ungated ``clk`` (or
  ``pclk``) tree near its cluster, and takes the reset that its register has
  in the RTL. The spare check lists, for each cluster, the nearest leaf net of
  each tree with its driver and sinks (run record). A further sink adds its
  clock pin (1.7 fF at ss) and the wire (about 0.2 fF a um) to that leaf, and
  its arrival follows that of the leaf's other sinks. At clusters 0 to 2
  and 14 to 33 the nearest ``clk`` leaf is within 165 um; at cluster 3, at the
  east end of the centre band, it is 780 um away, and in the channels 3 to
  1,250 um. A new register is therefore best built at the register file or in
  the centre band.

I/O ECO
-------

The second revision of the block moves the pulse-shaper link (``ps_valid``,
``ps_ready``, ``ps_data[31:0]``, ``ps_last``) from the south edge to the east
edge, with budgets of 5.1 ns each way, and tightens the mapper link's budgets
from 3.3 to 4.2 ns each way. Budgets count from the mean clock arrival at the
registers, as in the base. The RTL, constraints and scripts of the base stay as
they are. The ECO is a script (``eco/eco.tcl``) that reads the base's final
database, and the new budgets are a patch of the functional constraints
(``eco/constraints.patch``) that make applies to a copy. ``make eco`` builds the
ECO's routed database, GDS and views.

What stays
~~~~~~~~~~

The clock tree stays cell for cell, with its nets and sinks. The SRAMs, the
power grid, the outline and every pin other than the 35 ``ps_*`` pins keep
their shapes, edges and order. The registers keep their masters and places,
so no clock net changes and the latency at every port is that of the base. The
script holds every cell outside the links' paths, and it stops if a clock-tree
cell changed.

East pins
~~~~~~~~~

The 35 pins are placed on met3 at the east edge, one row (2.72 um) apart, on
met3 tracks, and centred on the height of the output stage, which the base
placed in the east channel at the height of the centre band (about y = 630 to
725 um). Their order along the boundary is kept: read anticlockwise, the order
from west to east on the south edge becomes the order from south to north on
the east edge.

Port flops
~~~~~~~~~~

No port flop is duplicated. The output flops of the link (``ps_valid``,
``ps_last`` and ``ps_data``) sit in the east channel beside the new pins, and
their paths to the pins meet 5.1 ns with about 0.4 ns to spare once the pins
are there. A copy would be a new clock sink and would join a scan chain, for
no gain. The scan chains are therefore those of the base.

The pulse-shaper input ``ps_ready`` selects the next sample: it reaches the
enables of the 33 output data flops, ``ps_valid``, the read pointer and the
credit return through one gate of the ``pop`` term and a buffer tree. At 5.1 ns
this cone missed by 0.15 ns at the base's pins and by 1.33 ns at the east
pins. The ECO repairs it by sizing, buffering and cloning gates only, and
only on the cells of the links' paths (about 400 cells, registers and clock
cells excluded), with a margin of 0.3 ns and at the tool's high effort. New
and resized cells are legalized with every other cell locked. The east reserve
is opened for them. At release 1.4 a margin of 0.1 ns at the default effort
left the cone at -0.15 ns in the flow's own routed report and at +0.010 ns in
sign-off, because the new tree's mean arrival, which the budgets count from,
is 0.46 ns later than the read pointer's clock. With 0.3 ns at high effort the
routed report reads +0.17 ns.

The mapper inputs are registered in the intake before any decision, and
``map_ready`` comes straight from a register. At 4.2 ns the base already meets
the mapper budgets with about 1.4 ns to spare, so the mapper link needs no
change.

Cell changes
~~~~~~~~~~~~

At most 2% of the base's standard cells (taps, fill and decap aside) may be
added, resized or moved. The expected count is a few hundred cells, all on the
``ps_ready`` cone and the ``ps_*`` output nets, which is about 0.3%. The
script writes its own count (``changes.rpt``), and the sign-off configuration
of the revision bounds the sum of the sign-off command's added, resized and
moved cells by a goal. In the release run (run 07) the command counted 91 added, 82
resized, 68 moved and 43 removed cells of the base's 120,828, which is 0.20%.

How it is shown
~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration, with a copy of the limits in which
only the ``map_*`` and ``ps_*`` budgets differ. Its ``[frozen]`` table starts
from the base's final layout and keeps the ports, the clock tree, the logic,
the pins, their order and the outline, with the 35 moved pins excepted, and
met5, which stays empty. A short own check compares the supply nets' wiring,
their pins and the SRAMs' places with the base's. Equivalence with the unchanged RTL, the testbench on the
netlist, the scan shift through all eight chains and the four-state check run
on the ECO's netlist as on the base's.

Metal revision
--------------

Release 1.3 changes what ``CLIP_COUNT`` counts and adds ``STATUS.DONE`` (see
*Clip count* in the interface). The chip carries the I/O ECO's revision, whose
base layers (wells, diffusion, poly, contacts and local interconnect) are
made, so the change is built in metal from the spare cells of *Spare cells*.
It adds no port and no clock, widens no register, and uses one bit of
``STATUS`` that read as zero before.

Function
~~~~~~~~

The sequencer restarts the clip count where a clip pass begins, rather than
only where a symbol starts. A flip-flop (``clip_pass_q``) holds the clip-pass
flag of the issued step (``step_clip``) for one cycle, and the count restarts
in the cycle where ``step_clip`` is high and ``clip_pass_q`` is low, as well as
at the symbol's start. ``step_clip`` is high in every cycle of a clip pass,
gaps in the issued steps included, because it is decoded from the pass and
direction registers alone, so each clip pass restarts the count once. The
symbol's last clip pass is that of iteration ``ITER - 1``. The passes of the
final inverse transform clip nothing, so at the end of the drain the count
holds the last clip pass's samples. With ``ITER`` = 0 there is no clip pass,
and the count stays at the 0 of the start.

The first clipped result of a clip pass reaches the count 15 cycles (``L``)
after the pass's first step, and the previous clip pass ended eleven passes
earlier, so a restart never drops a clipped sample. An assertion in the
sequencer checks this in every simulation.

The register file has one new flip-flop, ``clip_done``, read as
``STATUS.DONE``. The cycle that loads ``clip_last`` from the sequencer's count
sets it. A read of ``CLIP_COUNT`` clears it in the cycle where the read data is
taken, unless that cycle loads a new count: the read then returns the previous
count and ``DONE`` stays set. Both new flip-flops are reset by ``rst_n``
through the core's reset synchronizer, like the registers beside them.

Base layers from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 built this function from 18 spare cells in the metal layers of
the I/O revision of release 1.2, with its two new flip-flops off the scan
chains (commit ``e564372``, runs 16 to 19; the patch, its flow and its checks
are described there). Release 1.4 is a full-mask revision and carries the
function in the base layers of both revisions: ``clip_pass_q`` and
``clip_done`` are ordinary registers of the synthesized netlist, scan
flip-flops on the chains and sinks of the clock tree, and all 918 spare cells
are free. ``make metal-mutants`` still runs the testbench's ``clip_count`` run
on eleven mutants of the release 1.3 lines, each of which it must catch.
