# ===========================================================================
# eq_model.py : bit-exact reference model of slough-eq
# ===========================================================================

import math
from collections import deque
from dataclasses import dataclass, field
from operator import mul

# ===========================================================================
# Sizes and limits
# ===========================================================================

PARTS        = 8
SLOTS        = 16
ZONES        = 8
TAPS         = 16
LANES        = 4
BEATS        = 32
LATENCY      = 16
STROBE_LEAD  = 8
DEPTH_MAX    = 65535
ACC_MAX      = 4095
E0_MAX       = (1 << 24) - 1
E1_MIN       = -(1 << 24)
E1_MAX       = (1 << 24) - 1
RATIO_ONE    = 16384
CENTROID_ONE = 8192
WEIGHT_MAX   = 1024
OUT_MIN      = -32768
OUT_MAX      = 32767
ALL_KNOWN    = (1 << 64) - 1


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ===========================================================================
# Shadow configuration
# ===========================================================================

# field: (register bits, signed)
_SCALARS = {
    "update_en": (1,  False),
    "load_pass": (1,  False),
    "eshift":    (4,  False),
    "kt":        (4,  False),
    "ks":        (4,  False),
    "emin":      (24, False),
    "woffset":   (16, True),
    "wslope":    (16, True),
    "wload":     (11, False),
    "sstart":    (14, False),
}

# field: (entries, register bits, signed)
_LISTS = {
    "zstart": (7,  16, False),
    "fstep":  (7,  12, False),
    "p0":     (16, 14, True),
    "p1":     (16, 14, True),
}


def _check_field(name, value, bits, is_signed):
    low = -(1 << (bits - 1)) if is_signed else 0
    if not isinstance(value, int) or not low <= value < (1 << bits):
        raise ValueError(f"{name} = {value!r} does not fit {bits} bits")
    return _signed(value, bits) if is_signed else value


@dataclass
class Config:
    """Core shadow configuration, one field per register in lower case.

    Signed fields (woffset, wslope, p0, p1) take either the signed value or
    the raw register bits. zstart[k - 1] is ZSTARTk and fstep[z] is FSTEPz.
    """

    update_en: int = 0
    load_pass: int = 0
    eshift:    int = 0
    kt:        int = 0
    ks:        int = 0
    emin:      int = 0
    woffset:   int = 0
    wslope:    int = 0
    wload:     int = 0
    sstart:    int = 0
    zstart:    list = field(default_factory=lambda: [0] * 7)
    fstep:     list = field(default_factory=lambda: [0] * 7)
    p0:        list = field(default_factory=lambda: [0] * TAPS)
    p1:        list = field(default_factory=lambda: [0] * TAPS)

    def checked(self):
        """Copy with every field range-checked and signed fields sign-extended."""
        values = {}
        for name, (bits, is_signed) in _SCALARS.items():
            values[name] = _check_field(name, getattr(self, name), bits, is_signed)
        for name, (entries, bits, is_signed) in _LISTS.items():
            items = list(getattr(self, name))
            if len(items) != entries:
                raise ValueError(f"{name} needs {entries} entries, has {len(items)}")
            values[name] = [_check_field(f"{name}[{index}]", item, bits, is_signed)
                            for index, item in enumerate(items)]
        return Config(**values)

    def register_writes(self):
        """(offset, value) of every shadowed register, in APB bit encoding."""
        cfg = self.checked()
        writes = [
            (0x004, cfg.update_en | (cfg.load_pass << 1)),
            (0x020, cfg.eshift),
            (0x024, cfg.kt),
            (0x028, cfg.ks),
            (0x02C, cfg.emin),
            (0x030, cfg.woffset & 0xFFFF),
            (0x034, cfg.wslope & 0xFFFF),
            (0x038, cfg.wload),
            (0x03C, cfg.sstart),
        ]
        writes += [(0x040 + 4 * k, value) for k, value in enumerate(cfg.zstart)]
        writes += [(0x060 + 4 * z, value) for z, value in enumerate(cfg.fstep)]
        writes += [(0x080 + 4 * k, value & 0x3FFF) for k, value in enumerate(cfg.p0)]
        writes += [(0x0C0 + 4 * k, value & 0x3FFF) for k, value in enumerate(cfg.p1)]
        return writes



# ===========================================================================
# Channel mapping
# ===========================================================================

def channel_of(part, slot):
    """c = 8s + 4(p mod 2) + (p div 2)."""
    return 8 * slot + 4 * (part % 2) + part // 2


def part_slot_of(channel):
    """(p, s) of channel c = 4b + j: p = 2j + (b mod 2), s = b div 2."""
    beat, lane = divmod(channel, LANES)
    return 2 * lane + beat % 2, beat // 2


# ===========================================================================
# Filter and interpolation
# ===========================================================================

def saturate16(value):
    return OUT_MIN if value < OUT_MIN else OUT_MAX if value > OUT_MAX else value


def fir_output(h16, x16):
    """y = sat16((sum h[k] x[n-k] + 256) >>> 9), with x16[k] = x[n-k]."""
    return saturate16((sum(map(mul, h16, x16)) + 256) >> 9)


def interpolate(tz, tz1, frac):
    """h = t[z] + (((t[z+1] - t[z]) * f) >>> 6)."""
    return tz + (((tz1 - tz) * frac) >> 6)


# ===========================================================================
# Energy sums
# ===========================================================================

def energy_terms(x, xprev, eshift):
    """e0 = (x^2 + r) >> ESHIFT, e1 = (x x[n-1] + r) >>> ESHIFT, r = 2^(ESHIFT-1) or 0."""
    half = (1 << eshift) >> 1
    return (x * x + half) >> eshift, (x * xprev + half) >> eshift


def accumulate(word_fields, e0, e1):
    """Add one sample's terms to (E0, E1, frozen, S), or freeze both sums.

    A word whose sums are unknown (None) stays unknown.
    """
    sum0, sum1, frozen, smoothed = word_fields
    if sum0 is None or sum1 is None or frozen is None:
        return (None, None, None, smoothed)
    if frozen:
        return (sum0, sum1, 1, smoothed)
    sum0 += e0
    sum1 += e1
    if sum0 > E0_MAX or not E1_MIN <= sum1 <= E1_MAX:
        return (word_fields[0], word_fields[1], 1, smoothed)
    return (sum0, sum1, 0, smoothed)


def pack_energy(sum0, sum1, frozen, smoothed):
    """E0 in 23:0, E1 in 48:24, frozen in 49, S in 63:50."""
    return ((sum0 & 0xFFFFFF) | ((sum1 & 0x1FFFFFF) << 24)
            | ((frozen & 1) << 49) | ((smoothed & 0x3FFF) << 50))


def unpack_energy(word):
    return (word & 0xFFFFFF, _signed(word >> 24, 25), (word >> 49) & 1, (word >> 50) & 0x3FFF)


# ===========================================================================
# Frame update arithmetic
# ===========================================================================

def step(d, k):
    """d if K = 0, else q = (d + 2^(K-1)) >>> K, raised to sign(d) when q = 0 and d != 0."""
    if k == 0:
        return d
    q = (d + (1 << (k - 1))) >> k
    if q == 0 and d != 0:
        return 1 if d > 0 else -1
    return q


def ratio_q14(e0, e1):
    """r = sign(E1) * min(16384, floor(|E1| * 16384 / E0)).

    E0 = 0 (reachable only with EMIN = 0) is read as an unbounded quotient,
    so r = 16384 sign(E1), and 0 when E1 is 0 too.
    """
    if e1 == 0:
        return 0
    if e0 == 0:
        magnitude = RATIO_ONE
    else:
        magnitude = min(RATIO_ONE, abs(e1) * RATIO_ONE // e0)
    return magnitude if e1 > 0 else -magnitude


def _build_acos_table():
    return [math.floor(CENTROID_ONE * math.acos(k / 32 - 1) / math.pi + 0.5) for k in range(65)]


_ACOS = _build_acos_table()


def acos_table():
    """A[k] = round(8192 * arccos(k/32 - 1) / pi), k = 0..64."""
    return list(_ACOS)


def centroid_q13(r):
    """u = r + 16384, i = u >> 9, g = u & 511, c = A[i] + (((A[i+1] - A[i]) * g) >>> 9)."""
    u = r + RATIO_ONE
    index = u >> 9
    g = u & 511
    if index == 64:
        return _ACOS[64]
    return _ACOS[index] + (((_ACOS[index + 1] - _ACOS[index]) * g) >> 9)


def smooth(s, c, ks):
    """S + step(c - S, KS)."""
    return s + step(c - s, ks)


def weight(cfg, s):
    """clamp(WOFFSET + ((WSLOPE * S) >>> 13), 0, 1024)."""
    value = cfg.woffset + ((cfg.wslope * s) >> 13)
    return 0 if value < 0 else WEIGHT_MAX if value > WEIGHT_MAX else value


def load_weight(cfg):
    """min(WLOAD, 1024)."""
    return min(cfg.wload, WEIGHT_MAX)


def targets(cfg, w):
    """T[k] = P0[k] + (((P1[k] - P0[k]) * w) >>> 10)."""
    return [low + (((high - low) * w) >> 10) for low, high in zip(cfg.p0, cfg.p1)]


# ===========================================================================
# Depth-zone timing
# ===========================================================================

def next_period(zstart, fstep, depth, previous_zone, previous_acc):
    """(zone, acc, frac) of period d from the zone and acc of period d - 1.

    In zone 7 acc is kept at 0, since frac is 0 there and leaving zone 7
    always restarts it.
    """
    zone = 0
    for start in zstart:
        if depth >= start:
            zone += 1
    if zone == 7:
        return 7, 0, 0
    if depth == 0 or zone != previous_zone:
        acc = 0
    else:
        acc = min(ACC_MAX, previous_acc + fstep[zone])
    return zone, acc, acc >> 6


def zone_frac(cfg, periods):
    """(zone, frac) for periods 0..n-1 (an int) or for each depth in a list.

    Depths above 65,535 read as 65,535, where the counter saturates.
    """
    cfg = cfg.checked()
    if isinstance(periods, int):
        depths = list(range(periods))
    else:
        depths = [min(int(depth), DEPTH_MAX) for depth in periods]
    last = max(depths, default=-1)
    table = []
    zone, acc = 0, 0
    for depth in range(last + 1):
        zone, acc, frac = next_period(cfg.zstart, cfg.fstep, depth, zone, acc)
        table.append((zone, frac))
    return [table[depth] for depth in depths]


# ===========================================================================
# Block model
# ===========================================================================

_ZEROS15 = (0,) * (TAPS - 1)


class SloughEqModel:
    """Cycle model of slough_eq at its stream ports, with its memories.

    One call of cycle() is one clk_core cycle. A beat presented in cycle t is
    filtered in that call and shown 16 calls later. Memory contents that are
    unknown after power-up are None, and out_known marks the output bits that
    do not depend on them.

    Limits of the model:

    - A frame-update pass is applied atomically, after the beat of the cycle
      whose frame_strobe starts it. The hardware spreads a pass over about
      29,000 cycles, so the two agree only when no beat arrives from the
      strobe cycle to the end of the pass. For a pass during traffic only the
      state after the pass is comparable, and only for a pass that does not
      depend on energies accumulated during it (a load pass). The output that
      falls between the writes of tap halves 0 and 1 is not modeled.
    - The model has no notion of pass duration. A test that strobes a frame
      during a hardware pass must set pass_running for those cycles, so the
      strobe only sets overrun. PASS_CYCLES is not modeled.
    - A shadow load takes effect at once. ESHIFT is read per beat, and the
      zone and fraction of a period are computed when the period begins (for
      period 0, in the cycle that the line strobe takes effect). Outputs and
      energies are comparable only for lines whose strobe follows the load
      by at least 24 cycles, the time ESHIFT and KT take to reach the
      partitions.
    - Reset timing is left to the caller. After core_reset() the next call of
      cycle() is the cycle sampled at edge R0+4. Cycles during reset, the
      zero outputs from the third edge after the fall, and a pass abandoned
      by reset are not modeled.
    - The APB register file, its clock domain and handshakes, STATUS, the
      interrupt, indirect-access timing, scan and the command and return
      chains are not modeled. tap(), set_tap() and energy_word() give the
      results of TAP_RD, TAP_WR and ENERGY_RD.
    """

    def __init__(self, cfg=None):
        self.cfg = cfg if cfg is not None else Config()
        self.pending = None
        self.pass_running = False
        self.overrun = False
        self.passes = 0
        self.last_pass = None
        self.cycles = 0

        words = PARTS * SLOTS * ZONES
        self._taps = [[None] * TAPS for _ in range(words)]
        self._energy = [[None, None, None, None] for _ in range(words)]
        self._history = [deque([None] * (TAPS - 1), maxlen=TAPS - 1)
                         for _ in range(PARTS * SLOTS)]
        self._history_known = [False] * (PARTS * SLOTS)
        self._interpolated = {}

        self._clear_pipeline()
        self._start_line()

    # -----------------------------------------------------------------------
    # Reset and line start
    # -----------------------------------------------------------------------

    def _clear_pipeline(self):
        self._strobes = 0
        self._out_valid = [0] * LATENCY
        self._out_data = [0] * LATENCY
        self._out_known = [ALL_KNOWN] * LATENCY

    def _start_line(self):
        cfg = self.cfg.checked()
        self.beat = 0
        self.depth = 0
        self.first = True
        self.zone, self._acc, self.frac = next_period(cfg.zstart, cfg.fstep, 0, 0, 0)

    def _next_period(self):
        self.beat = 0
        self.first = False
        # Zone and fraction are functions of the depth, so they hold once
        # the depth has saturated.
        if self.depth == DEPTH_MAX:
            return
        self.depth += 1
        cfg = self.cfg.checked()
        self.zone, self._acc, self.frac = next_period(
            cfg.zstart, cfg.fstep, self.depth, self.zone, self._acc)

    def core_reset(self):
        """Core reset: pipeline cleared, line start, shadow config zero, memories kept."""
        self.cfg = Config()
        self.pending = None
        self.pass_running = False
        self._clear_pipeline()
        self._start_line()

    def apply(self, cfg):
        """APPLY: load cfg into the shadow at the next frame strobe with no pass running."""
        self.pending = cfg

    # -----------------------------------------------------------------------
    # Stream
    # -----------------------------------------------------------------------

    def cycle(self, in_valid, in_data, line_strobe=0, frame_strobe=0):
        """One clk_core cycle: port inputs of this cycle in, port outputs of this cycle out.

        Returns (out_valid, out_data, out_known), the result of the beat
        presented 16 cycles before.
        """
        if self._strobes & (1 << (STROBE_LEAD - 1)):
            self._start_line()

        position = self.cycles % LATENCY
        result = (self._out_valid[position], self._out_data[position], self._out_known[position])

        if in_valid:
            data, known = self._beat(in_data)
            self._out_valid[position] = 1
            self._out_data[position] = data
            self._out_known[position] = known
        else:
            self._out_valid[position] = 0
            self._out_data[position] = 0
            self._out_known[position] = ALL_KNOWN

        if frame_strobe:
            self._frame_strobe()

        mask = (1 << STROBE_LEAD) - 1
        self._strobes = ((self._strobes << 1) | (1 if line_strobe else 0)) & mask
        self.cycles += 1
        return result

    def _frame_strobe(self):
        if self.pass_running:
            self.overrun = True
            return
        if self.pending is not None:
            self.cfg = self.pending
            self.pending = None
        if self.cfg.update_en:
            self.run_pass()

    def _beat(self, in_data):
        eshift = self.cfg.eshift
        if not 0 <= eshift <= 15:
            raise ValueError(f"eshift = {eshift} does not fit 4 bits")
        half = (1 << eshift) >> 1
        slot = self.beat >> 1
        parity = self.beat & 1
        zone = self.zone
        frac = self.frac
        first = self.first
        out_data = 0
        out_known = 0

        for lane in range(LANES):
            x = (in_data >> (12 * lane)) & 0xFFF
            if x & 0x800:
                x -= 0x1000
            channel = (2 * lane + parity) * SLOTS + slot
            index = channel * ZONES + zone
            history = self._history[channel]
            if first:
                history.clear()
                history.extend(_ZEROS15)
                self._history_known[channel] = True
            history_known = self._history_known[channel]

            # filter
            tap0, taps_rest, taps_known = self._interpolated_taps(index, frac)
            if taps_known and history_known:
                y = saturate16((tap0 * x + sum(map(mul, taps_rest, history)) + 256) >> 9)
            else:
                y = self._filter_partial(tap0, taps_rest, x, history)
            if y is not None:
                out_data |= (y & 0xFFFF) << (16 * lane)
                out_known |= 0xFFFF << (16 * lane)

            # energy
            word = self._energy[index]
            previous = history[0]
            if word[0] is not None and not word[2]:
                if previous is None:
                    word[0] = word[1] = word[2] = None
                else:
                    sum0 = word[0] + ((x * x + half) >> eshift)
                    sum1 = word[1] + ((x * previous + half) >> eshift)
                    if sum0 > E0_MAX or not E1_MIN <= sum1 <= E1_MAX:
                        word[2] = 1
                    else:
                        word[0] = sum0
                        word[1] = sum1

            # history
            history.appendleft(x)
            if not history_known:
                self._history_known[channel] = None not in history

        self.beat += 1
        if self.beat == BEATS:
            self._next_period()
        return out_data, out_known

    def _interpolated_taps(self, index, frac):
        key = index * 64 + frac
        entry = self._interpolated.get(key)
        if entry is None:
            low = self._taps[index]
            if frac == 0:
                taps = list(low)
            else:
                high = self._taps[index + 1]
                taps = [None if a is None or b is None else a + (((b - a) * frac) >> 6)
                        for a, b in zip(low, high)]
            entry = (taps[0], tuple(taps[1:]), None not in taps)
            self._interpolated[key] = entry
        return entry

    @staticmethod
    def _filter_partial(tap0, taps_rest, x, history):
        # A term whose sample or tap is a known zero does not depend on the
        # unknown factor, so only the other terms make the result unknown.
        total = 0
        for tap, sample in zip((tap0,) + taps_rest, (x,) + tuple(history)):
            if tap == 0 or sample == 0:
                continue
            if tap is None or sample is None:
                return None
            total += tap * sample
        return saturate16((total + 256) >> 9)

    # -----------------------------------------------------------------------
    # Frame update
    # -----------------------------------------------------------------------

    def run_pass(self):
        """One pass over i = 64s + 8z + p, regular or load per cfg.load_pass.

        Returns {'skips': n, 'unknown': m}. m counts channel-zones whose
        energy word was unknown, and skips is None when m > 0.
        """
        cfg = self.cfg.checked()
        self._interpolated.clear()
        skips = 0
        unknown = 0

        if cfg.load_pass:
            loaded = targets(cfg, load_weight(cfg))

        for slot in range(SLOTS):
            for zone in range(ZONES):
                for part in range(PARTS):
                    index = (part * SLOTS + slot) * ZONES + zone
                    word = self._energy[index]

                    # load pass
                    if cfg.load_pass:
                        self._energy[index] = [0, 0, 0, cfg.sstart]
                        self._taps[index] = list(loaded)
                        continue

                    # read and clear
                    sum0, sum1, _, smoothed = word
                    self._energy[index] = [0, 0, 0, smoothed]
                    if sum0 is None:
                        unknown += 1
                        self._energy[index][3] = None
                        self._taps[index] = [None] * TAPS
                        continue
                    if sum0 < cfg.emin:
                        skips += 1
                        continue

                    # centroid, weight and targets
                    if smoothed is not None:
                        centroid = centroid_q13(ratio_q14(sum0, sum1))
                        smoothed = smooth(smoothed, centroid, cfg.ks)
                        goal = targets(cfg, weight(cfg, smoothed))
                    else:
                        goal = [None] * TAPS
                    self._energy[index][3] = smoothed

                    # tap step
                    taps = self._taps[index]
                    for k in range(TAPS):
                        if cfg.kt == 0 or goal[k] is None or taps[k] is None:
                            taps[k] = goal[k]
                        else:
                            taps[k] += step(goal[k] - taps[k], cfg.kt)

        self.passes += 1
        self.last_pass = {"skips": None if unknown else skips, "unknown": unknown}
        return dict(self.last_pass)

    # -----------------------------------------------------------------------
    # Memory access
    # -----------------------------------------------------------------------

    @staticmethod
    def _index(part, slot, zone):
        if not (0 <= part < PARTS and 0 <= slot < SLOTS and 0 <= zone < ZONES):
            raise IndexError(f"no channel-zone part {part} slot {slot} zone {zone}")
        return (part * SLOTS + slot) * ZONES + zone

    def tap(self, part, slot, zone, k):
        """TAP_RD: signed 14-bit tap, or None if unknown."""
        return self._taps[self._index(part, slot, zone)][k]

    def set_tap(self, part, slot, zone, k, value):
        """TAP_WR: the tap takes IND_WDATA[13:0]."""
        self._taps[self._index(part, slot, zone)][k] = _signed(value, 14)
        self._interpolated.clear()

    def energy_fields(self, part, slot, zone):
        """(E0, E1, frozen, S), each None if unknown."""
        return tuple(self._energy[self._index(part, slot, zone)])

    def energy_word(self, part, slot, zone):
        """ENERGY_RD: the 64-bit energy word, or None if any field is unknown."""
        values = self.energy_fields(part, slot, zone)
        if None in values:
            return None
        return pack_energy(*values)

    def set_energy(self, part, slot, zone, sum0, sum1, frozen, smoothed):
        """Preset an energy word; not a port operation."""
        self._energy[self._index(part, slot, zone)] = [sum0, sum1, frozen, smoothed]
