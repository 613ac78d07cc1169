Interface and register specification
====================================

yarraman-eq equalizes LANES upstream A-TDMA channels (LANES = 2 as built). Each lane takes the
demodulator's T/2-spaced complex samples with burst tags on the west edge and returns one soft symbol, one hard
decision and the burst end for every symbol. The CMAC reaches every lane's stored coefficient sets and control
registers through one register port on the north edge. This document defines everything that can be seen at
the ports, exactly enough to verify the block from it. The reference model implements it bit for bit and cycle
for cycle at the demodulator interface.

Conventions
-----------

All arithmetic is on two's-complement integers. For an integer ``a`` and a shift ``s`` > 0:

* ``a >> s`` is the arithmetic shift right (rounds toward minus infinity).
* ``rnd(a, s) = (a + 2^(s-1)) >> s`` (rounds half up).
* ``sat(a, w)`` clamps ``a`` to the range of a ``w``-bit signed integer, [-2^(w-1), 2^(w-1) - 1].
* ``sgn(a)`` is -1 for ``a`` < 0 and +1 otherwise.
* ``sgn0(a)`` is -1 for ``a`` < 0, 0 for ``a`` = 0 and +1 for ``a`` > 0.

A complex value ``a`` has parts ``a.i`` and ``a.q``. The complex product ``a * b`` is
(a.i b.i - a.q b.q) + j (a.i b.q + a.q b.i), and ``conj(a)`` is a.i - j a.q. Functions of a complex value
(``rnd``, ``sat``, shifts) act on each part alone. Products and sums are exact before the stated rounding.

Clock edges are counted on ``clk`` unless a sentence names ``reg_clk``. A signal "is sampled at edge E" when it
is set up before rising edge E of its clock, and "is asserted at edge E" when it changes just after edge E and
holds for the next cycle.

Ports
-----

L is LANES and C = 4L + 1 is the number of scan chains. Lane ``l`` of a lane bus uses the bits
``[w(l+1)-1 : wl]`` of a bus ``w`` bits wide per lane (``smp_i[12l+11:12l]`` and so on).

=============== ===== ======== ============================================================
Port            Dir   Width    Function
=============== ===== ======== ============================================================
``clk``         in    1        main clock, 153.6 MHz
``rst_n``       in    1        main-domain reset, active low
``reg_clk``     in    1        register-port clock, 50 MHz, asynchronous to ``clk``
``reg_rst_n``   in    1        register-port reset, active low
``reg_req``     in    1        register request (four-phase handshake)
``reg_we``      in    1        1 for a write, 0 for a read
``reg_addr``    in    14       register address
``reg_wdata``   in    32       write data
``reg_ack``     out   1        register acknowledge
``reg_rdata``   out   32       read data, valid while ``reg_ack`` is high after a read
``scan_en``     in    1        scan shift enable; 0 in functional operation
``test_mode``   in    1        test mode; 0 in functional operation
``scan_in``     in    C        scan chain inputs
``scan_out``    out   C        scan chain outputs
``smp_valid``   in    L        a sample is presented
``smp_i``       in    12L      sample, in-phase part, signed
``smp_q``       in    12L      sample, quadrature part, signed
``tag_start``   in    L        the sample is the first of a burst
``tag_end``     in    L        the sample is the last of a burst
``tag_sid``     in    6L       service identifier slot of the burst, read with ``tag_start``
``tag_mod``     in    3L       modulation of the burst, read with ``tag_start``
``sym_valid``   out   L        a symbol is presented
``sym_end``     out   L        the burst ends with this output
``sym_soft_i``  out   10L      soft symbol, in-phase part, signed
``sym_soft_q``  out   10L      soft symbol, quadrature part, signed
``sym_hard``    out   6L       hard decision (in-phase index in bits 5:3, quadrature index in bits 2:0)
=============== ===== ======== ============================================================

Every input on the west edge is sampled on ``clk``. The tags, ``smp_i`` and ``smp_q`` are read only when
``smp_valid`` is high. Every output on the west edge comes from a register on ``clk``, and its values other than
``sym_valid`` and ``sym_end`` are meaningful only while ``sym_valid`` is high.

Demodulator interface
---------------------

Samples and symbols
~~~~~~~~~~~~~~~~~~~

A burst is a run of samples on one lane from a sample with ``tag_start`` to a sample with ``tag_end``. Its
samples pair up into symbols in order: the sample with ``tag_start`` is the first sample of symbol 0, the next is
its second sample, and so on. The second sample of a pair is the *completing sample* of its symbol.

The demodulator keeps these rules on every lane:

* Samples of one burst are at least 15 edges apart, and its completing samples at least 30 edges apart
  (5.12 Msym/s at most). Any number of idle cycles may lie between samples (down to 0.16 Msym/s and below).
* The sample with ``tag_start`` comes at least 30 edges after the sample with ``tag_end`` of the lane's
  previous burst (one symbol of gap at 5.12 Msym/s).

Output timing
~~~~~~~~~~~~~

Let E be the edge at which a completing sample is sampled. The lane's ``sym_valid`` is asserted for exactly one
cycle at edge E + 32, with that symbol's ``sym_soft_i``, ``sym_soft_q`` and ``sym_hard``, and with ``sym_end`` = 1
if that sample carried ``tag_end``. The latency is the same at every symbol rate. At the highest rate the next
symbol's completing sample is sampled at E + 30, so outputs of one lane come at least 30 edges apart.

A burst whose ``tag_end`` comes on a first sample ends there: the incomplete symbol gives no output, and
``sym_end`` is asserted alone (``sym_valid`` = 0) for one cycle at E + 32, where E is the edge at which that
sample is sampled.

Modulations
~~~~~~~~~~~

Each axis of a constellation has ``N`` levels at the odd multiples of a unit ``A``. The hard decision on one axis
is the index ``k`` in 0 to N-1 of the level (2k - N + 1) A.

============ ============ ====== ==== ===========================================
``tag_mod``  Modulation   N      A    Note
============ ============ ====== ==== ===========================================
0            QPSK         2      1024
1            16-QAM       4      512
2            32-QAM       6      256  cross: the four corner points are not used
3            64-QAM       8      256
4 to 7       reserved                 sliced as 64-QAM
============ ============ ====== ==== ===========================================

Equalizer arithmetic
--------------------

Every lane runs the same arithmetic on its own state. The state of a lane is:

============== ====================== =============================================================
State          Format                 Meaning
============== ====================== =============================================================
``c``          complex, 16-bit parts  notch center-frequency coefficient, 2^14 = 1.0
``v1``, ``v2`` complex, 16-bit parts  notch section states
``z[0..23]``   complex, 16-bit parts  FFE delay line of notch outputs, ``z[0]`` the newest
``h[0..23]``   complex, parts 0 or ±1 phase of ``v1`` from before the sample of ``z[k]``, 0 until it is filled
``r``          complex, 14-bit parts  notch regressor of the last filter output
``w[0..23]``   complex, 24-bit parts  active FFE taps, 2^22 = 1.0
``b[0..7]``    complex, 24-bit parts  active DFE taps, 2^22 = 1.0
``d[0..7]``    complex, 12-bit parts  past decision values, ``d[0]`` the newest
``e``          complex, 12-bit parts  error of the last symbol
============== ====================== =============================================================

The step codes ``mu_ffe``, ``mu_dfe`` and ``mu_notch`` come from the lane's STEP register as described under
Address map.

Symbol n of a burst runs the steps below in order. Symbol n has the samples ``x_a`` (first) and ``x_b``
(completing), each complex with 12-bit parts.

1. Adaptation, for n >= 1, with ``e`` = e(n-1) and the regressors ``z`` and ``d`` that gave y(n-1).

   * FFE taps, for k = 0 to 23: ``w[k] = sat(w[k] + rnd(e * conj(z[k]), 4 + mu_ffe), 24)``.
   * DFE taps, for j = 0 to 7: ``b[j] = sat(b[j] + rnd(e * conj(d[j]), 4 + mu_dfe), 24)``.
   * Notch coefficient, if ``mu_notch`` is not 0, with the regressor ``r`` that came with y(n-1):
     ``g.i = -sgn(e.i) sgn0(r.i) - sgn(e.q) sgn0(r.q)``, ``g.q = sgn(e.i) sgn0(r.q) - sgn(e.q) sgn0(r.i)``,
     and the candidate ``c' = sat(c + sgn0(g) * 2^mu_notch, 16)``, where ``sgn0(g) * 2^mu_notch`` moves each
     part by the power of two in the direction of that part of ``g``, or not at all where it is 0. With
     ``a = |c'.i| >> 4`` and ``b = |c'.q| >> 4``, ``c`` takes ``c'`` only if ``a <= 1024``, ``b <= 1024``,
     ``a + (b >> 1) <= 1152`` and ``b + (a >> 1) <= 1152``. Otherwise ``c`` keeps its value.
     This is a sign-sign step down the gradient of the error, g = -sgn(e) conj(sgn0(r)), since the error reaches
     ``c`` through the FFE, so that the notch settles on an in-band interferer. A part of ``r`` that is 0 adds
     nothing to ``g``. The bounds enclose the unit circle and stay within abs(c) <= 1.062, so after every step
     the poles at 15/16 ``c`` are inside the unit circle. A value of ``c`` outside the bounds, written through
     NOTCH, is loaded as written and changes only by a step that ends inside them.

   For n = 0 nothing is adapted.

   Then, for n >= 1, the decision history takes the last decision: ``d[j] = d[j-1]`` for j = 7 down to 1, and
   ``d[0]`` = D(n-1).

2. Notch, for each sample ``x`` in the order ``x_a``, ``x_b``:

   * ``h`` shifts by one, ``h[k] = h[k-1]`` for k = 23 down to 1, and ``h[0]`` takes the phase of ``v1`` from
     before this sample. For even n it is the nearest diagonal, ``h[0] = (sgn(v1.i), sgn(v1.q))``. For odd n it
     is the nearest axis, ``h[0] = ((s - t) / 2, (s + t) / 2)`` with ``s = sgn((v1.i >> 8) + (v1.q >> 8))`` and
     ``t = sgn((v1.q >> 8) - (v1.i >> 8))``. For a standing interferer the phase of a place is then known to
     within 22.5 degrees over two symbols, where ``v1`` is large against 2^8.
   * ``p1 = rnd(c * v1, 14)``, ``p2 = rnd(c * v2, 14)``, with the states from before this sample.
   * ``v1 = sat(x + p1 - (p1 >> 4), 16)``, ``y1 = sat(v1 - p1, 16)``.
   * ``v2 = sat(y1 + p2 - (p2 >> 4), 16)``, ``u = sat(v2 - p2, 16)``.
   * The delay line shifts by one, ``z[k] = z[k-1]`` for k = 23 down to 1, and ``z[0] = u``.

   The pole radius is 15/16. With ``c`` = 0 the notch passes its input unchanged.

3. Filter. ``s = sum over k of (w[k] >> 8) * z[k] + sum over j of (b[j] >> 8) * d[j]``, exact, and
   ``y = sat(rnd(s, 14), 14)``. The notch regressor is ``r = sum over k of rnd(w[k], 16) * h[k]``, exact.

4. Slicer, for each axis with the burst's N and A: ``k = (y >> log2(2A)) + N/2``, clamped to 0 to N-1, and the
   decision level ``D = (2k - N + 1) A``. For 32-QAM, if both axes land on an outer level (k = 0 or 5 on both),
   the axis with the smaller ``|y|`` moves one level inward (k = 1 or 4); on a tie the in-phase axis moves.

5. Outputs and error. ``sym_soft = sat(rnd(y, 2), 10)``, ``sym_hard = {k.i, k.q}`` (3 bits each).
   ``e(n) = sat(D - y, 12)``, and D(n) = D is kept for the next symbol's decision history. The magnitude code is
   ``m(n) = min(max(|e.i|, |e.q|), 2047) >> 7`` (0 to 15).

At the start of a burst ``v1``, ``v2``, ``z``, ``h``, ``d`` and ``e`` are cleared, ``w`` and ``b`` are loaded from the
store (each stored 16-bit part ``t`` loads as ``t * 2^8``), ``c`` is loaded as stated under Address map, and the
step codes are copied from the STEP register. The burst's own adaptation never uses e(n) of its last symbol.

Impulse-noise guard
~~~~~~~~~~~~~~~~~~~

The guard exists in the guard and hangover revisions. At the start of a burst the lane copies the threshold ``T`` from
its GUARD register. For n >= 1, if ``T`` is not 0 and m(n-1) > ``T``, symbol n skips every update of step 1:
the FFE taps, the DFE taps and the notch coefficient keep their values, as for n = 0. The decision history
still takes D(n-1), and steps 2 to 5 run as usual. With ``T`` = 0 the guard revision behaves exactly as the base
revision. The per-burst error statistic counts every symbol, skipped or not.

Hangover
~~~~~~~~

The hangover exists only in the hangover revision, which is the guard revision with one rule added. A symbol
that the guard skips also holds the updates of the next symbol of its burst. Let trip(n) be true for n >= 1
when ``T`` is not 0 and m(n-1) > ``T``, and let trip(0) be false. Symbol n >= 1 skips every update of step 1
when trip(n) or trip(n-1) is true, exactly as a skipped symbol of the guard revision does, and adapts
otherwise. A trip during a hangover therefore starts a new one, and k trips in a row skip k + 1 symbols.
Both trip(n) and trip(n-1) use the threshold copied at the burst's start tag.

The hangover belongs to the burst in which it arises. It never holds a symbol of a later burst, so symbol 1
of every burst adapts unless trip(1) of that burst is true. With ``T`` = 0 nothing trips, and the hangover
revision behaves exactly as the base revision. The hangover cannot be read over the register port, and the
register page reads as in the guard revision.

The outcome where the hangover meets other events, for a burst of N symbols:

=================================================== =================================================================
Event                                               Outcome
=================================================== =================================================================
trip(n) and trip(n+1)                               Symbols n, n+1 and n+2 skip their updates. Symbol n+3 adapts
                                                    unless trip(n+2) or trip(n+3) is true.
GUARD written during a burst                        The burst keeps its copy of ``T`` for every trip, and with it
                                                    every hangover, up to its end. The new value acts from the lane's
                                                    next start tag.
trip(N-1), a trip on the burst's last symbol        The last symbol skips its updates, and the hangover that it
                                                    starts has no symbol to hold. The write-back, ERRSUM, SYMCNT and
                                                    the saved notch value are what the skipped updates left.
m(N-1) > ``T``, with ``T`` not 0                    No update follows the last symbol, so this trip changes none of
                                                    the burst's results.
Start tag after either of the two rows above        Symbol 1 of the new burst adapts unless its own trip(1) is true.
Burst abandoned by a start without an end           The hangover ends with the burst, as at an end tag.
Sample dropped for its spacing                      It completes no symbol, so a hangover holds the next symbol of
                                                    the burst that completes.
``rst_n`` during a burst with a hangover            The hangover is cleared with the rest of the lane state, and the
                                                    first burst after the release starts without one.
``reg_rst_n`` during a hangover                     No effect on the hangover, the burst's copy of ``T`` or GUARD.
``T`` = 0 at the start tag                          Nothing trips and nothing is held.
=================================================== =================================================================

Per-burst error statistic
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane sums m(n) over every symbol of a burst and counts the symbols. At the burst's end the sum and the count
are copied into ERRSUM and SYMCNT.

Coefficient store
-----------------

Each lane stores 64 sets, one for each SID, of 32 complex taps with 16-bit parts: taps 0 to 23 are ``w[0..23]``
and taps 24 to 31 are ``b[0..7]``. A stored tap is the 32-bit word {I[15:0], Q[15:0]}.

At a burst's start the set of ``tag_sid`` is loaded. After the burst's last symbol the lane writes its active taps
back as ``sat(rnd(w, 8), 16)`` and ``sat(rnd(b, 8), 16)`` for each part. A write-back moves the set in four
steps, in the order of the tap groups 0-7, 8-15, 16-23 and 24-31. Sets of other SIDs are never written by a
burst. Stored sets survive both resets.

Burst outcomes
~~~~~~~~~~~~~~

================================================ ===================================================================
Case                                             Outcome
================================================ ===================================================================
Burst ends with ``tag_end``                      Write-back, then ERRSUM, SYMCNT and the notch's saved value are
                                                 updated.
Next burst uses the same SID                     The write-back always finishes before the next load, so the new
                                                 burst starts from the taps just written.
``tag_start`` less than 30 edges after the       Protocol error: the start tag is ignored, with every sample up to
previous burst's ``tag_end``, or after a start   the next start tag. The previous burst's write-back is unaffected.
tag that abandoned a burst
``tag_start`` while a burst is active            Protocol error: the active burst is abandoned with no write-back,
(a start without an end)                         and its statistics and the notch's saved value are not updated.
                                                 A symbol whose completing sample came earlier is still output.
                                                 ``sym_end`` is asserted alone at E + 32 of the offending sample.
                                                 The start tag and every sample up to the next start tag are ignored.
``tag_end`` with no active burst                 Nothing happens. No write-back, no output.
Sample while no burst is active                  Ignored.
Sample less than 15 edges after the previous     Protocol error: the sample is dropped and gives no output, and the
sample of the burst, or completing sample less   next sample is again a first sample. Spacing counts from the last
than 30 edges after the previous completing      sample that was not dropped, the start tag's sample included.
sample                                           The dropped sample's tags are ignored. A sample with
                                                 ``tag_start`` is never dropped for its spacing.
Register write into the stored set of the        The write goes into the store at once and is acknowledged. The
lane's active SID, after the load                burst's write-back is then skipped, so the set keeps its stored
                                                 values with the register writes applied. A write that lands after
                                                 the write-back has started simply follows it. Either way the
                                                 written tap reads back as written.
Register read of the active SID's set            Returns the stored value, never the adapting taps.
Register access against a load or write-back     The burst's access goes first. A register access waits for at most
                                                 one write-back and one load.
================================================ ===================================================================

Each protocol error adds one to the lane's error count in STATUS.

Whether a register write to a set lands before or after the load or the write-back of that set is free when the
write's request is raised within 100 edges of the burst's ``tag_start`` or ``tag_end``. In the same windows a read
of that set, or of the lane's register page, may return the value from before or after the boundary, and a
write to STEP, NOTCH or GUARD may take effect at that start tag or at the lane's next one. A read of STATUS within
100 edges of a protocol error may return the error count from before or after it. Outside those windows the
outcome is as stated.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``. The CMAC raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, and holds them until it sees ``reg_ack`` high. The block performs the
access and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The CMAC then drops ``reg_req``, the block drops
``reg_ack``, and the CMAC may raise the next request once it has seen ``reg_ack`` low. Accesses are performed in
the order the CMAC issues them, one at a time. ``reg_rdata`` holds the data of the last read, and is 0 after a
write and from ``reg_rst_n`` until the next read.

An access takes at most 8 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``, and at most 10 behind burst traffic
in the store. A request raised less than 3 cycles after the previous ``reg_ack`` rose can take up to 2 cycles
longer, since the port first waits for the main domain to finish the previous access.

Address map
~~~~~~~~~~~

``reg_addr[13:12]`` selects the lane. With LANES below 4, the addresses of absent lanes read 0 and ignore
writes. ``reg_addr[11]`` selects the lane's store window (1) or its register page (0).

Store window: ``reg_addr[10:5]`` is the SID and ``reg_addr[4:0]`` the tap, and the data is the stored tap
{I[15:0], Q[15:0]}.

Register page, at ``reg_addr[10:0]``:

====== ========= ====== ============= ========================================================================
Offset Name      Access Reset         Fields
====== ========= ====== ============= ========================================================================
0x000  STEP      R/W    0x0000_0066   [3:0] ``mu_ffe``, [7:4] ``mu_dfe``, [11:8] ``mu_notch`` (0 freezes the
                                      notch). Other bits read 0.
0x001  NOTCH     R/W    0x0000_0000   Write: [31:16] ``c.i``, [15:0] ``c.q`` for the next burst. Read: the
                                      notch coefficient saved at the end of the last burst.
0x002  STATUS    R      0x0000_0000   [0] a burst is active (from its start tag until its write-back has
                                      finished or it is abandoned), [15:8] protocol error count, modulo 256.
0x003  ERRSUM    R      0x0000_0000   [19:0] sum of m(n) over the last completed burst, modulo 2^20.
0x004  SYMCNT    R      0x0000_0000   [15:0] symbols of the last completed burst, modulo 2^16.
0x005  GUARD     R/W    0x0000_0000   [3:0] impulse-noise guard threshold ``T``, in the guard and hangover
                                      revisions (0 disables the guard and the hangover). Other bits read 0. In
                                      the base revision GUARD reads 0 and writes are ignored.
others           R      0             Read 0, writes ignored.
====== ========= ====== ============= ========================================================================

Apart from the error count, lane state that the register port can see changes only at burst boundaries, so that
every run can be predicted. STEP and GUARD writes take effect at the lane's next start tag, and reads return the
value last written. A NOTCH write is held until the lane's next start tag, which loads ``c`` from it. A start tag
with no NOTCH write since the last one loads ``c`` from the saved value, so that the notch goes on from where the
last burst left it. The saved value and the NOTCH read change only at the end of a burst that ends with
``tag_end``.

Resets
------

``rst_n``
~~~~~~~~~

``rst_n`` may fall at any time. It is synchronized on ``clk`` in both directions, and ``clk`` must run while it
is low. Let F be the first edge at which ``rst_n`` is sampled low. From edge F + 2 on the store starts no access,
so a write-back in progress keeps the groups already written and leaves the rest of the set unchanged. The rest
of the main domain is reset just after edge F + 3, and from then until release ``sym_valid`` and ``sym_end`` are
low, every sample is ignored and no register access is performed. An output due at edge F + 3 may last less than
a cycle, and later ones are lost. ``rst_n`` must stay low for at least 8
``clk`` cycles and 4 ``reg_clk`` cycles.

Let R be the first edge at which ``rst_n`` is sampled high. The first edge at which a sample is taken is R + 4.
A sample with ``tag_start`` sampled at R + 3 or earlier is ignored, with its burst.

A main-domain reset clears the lane state, the registers of the register page (to their reset values) and any
burst in progress, which gets no ``sym_end``. The stored sets keep their contents, apart from a cut write-back as
stated above. A register access that the main domain completed before the reset may still be acknowledged. One
that it had not completed is performed after the release, since the request is still held. For the 100-edge
windows under Burst outcomes it counts as raised at R.

``reg_rst_n``
~~~~~~~~~~~~~

``reg_rst_n`` is asserted asynchronously and released on the second ``reg_clk`` edge at which it is sampled
high. While it is low ``reg_ack`` is low and requests are ignored. An access that the main domain had begun
completes without an acknowledge (a write is performed). After the release the port accepts a request only once
the main domain has finished that access, so a request raised in the first cycle after the release waits and is
then performed and acknowledged normally. A request still high at the release is taken as a new one, so a write
that the reset cut may be performed twice. The main domain and the stored sets are not affected.

Test
----

In functional operation ``scan_en`` and ``test_mode`` are 0. In scan shift both are 1, and both clocks run at
50 MHz on their own pins. Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 4L-1 are on
``clk`` (chains 4l to 4l+3 in lane l), and chain 4L is on ``reg_clk``. ``test_mode`` = 1 makes both reset
synchronizers follow their reset pins directly. The SRAMs are not on the chains. The whole store can be written
and read over the register port.
