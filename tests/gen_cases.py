#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py : stimulus and expected data for slough_eq_tb
# ===========================================================================

import math
import random
import re
import sys
from collections import deque
from dataclasses import fields
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import eq_model as eq                                     # noqa: E402
from eq_model import Config, SloughEqModel                # noqa: E402

CASES = ROOT / "tests" / "cases"
SEED = 20240611

# ===========================================================================
# Record format (136 bits, must match slough_eq_tb)
# ===========================================================================

OP_END    = 0
OP_CYCLE  = 1
OP_IDLE   = 2
OP_WRITE  = 3
OP_READ   = 4
OP_APPLY  = 5
OP_PASS   = 6
OP_TAPRD  = 7
OP_ENRD   = 8
OP_TAPWR  = 9
OP_CRESET = 10
OP_ARESET = 11
OP_SYNC   = 12
OP_MARK   = 13
OP_POLL   = 14
OP_ENSUM  = 15

FLAG_BACKGROUND = 1
FLAG_NOCHECK    = 2
FLAG_ERROR      = 4
FLAG_ANY_VALID  = 8

MARK_WINDOW_OPEN   = 1
MARK_WINDOW_CLOSE  = 2
MARK_LATENCY_ON    = 3
MARK_LATENCY_OFF   = 4
MARK_READER_ON     = 5
MARK_READER_OFF    = 6
MARK_RANDOM_LINES  = 7

PASS_FIGURE = 1

# Check groups, by id. The bench holds the same table.
GROUPS = [
    "setup", "stream", "load_pass", "regular_pass", "taps", "energy",
    "skip_count", "history_clear", "min_lead", "late_strobe",
    "mid_period_strobe", "zone_clamp", "long_strobe", "strobes_same_cycle",
    "core_reset_traffic", "first_accepted_beat", "apb_reset_traffic",
    "apply_cancel", "random_start", "saturation", "ratio_limits",
    "energy_limits", "weight_clamp", "tap_step", "pass_with_gaps",
    "line_mid_pass", "taps_after_pass", "zone_crossing",
    "reset_during_pass", "stream_after_update", "reset_mid_line",
    "reset_period_end", "reset_line_in_flight", "load_weight_clamp",
    "tap_write_in_pass", "small_steps", "late_strobe_energy",
    "long_strobe_energy", "beat_before_strobe", "skips_in_traffic",
    "energy_reads_in_pass", "eshift_change",
]
GROUP = {name: index for index, name in enumerate(GROUPS)}


def check_bench_groups():
    """The bench names groups by a case table, so stop if it has drifted."""
    text = (ROOT / "tb" / "slough_eq_tb.sv").read_text()
    table = dict(re.findall(r'^\s+(\d+):\s+return "(\w+)";', text, re.MULTILINE))
    bench = [table.get(str(index)) for index in range(len(GROUPS))]
    if bench != GROUPS:
        raise SystemExit(f"group table of tb/slough_eq_tb.sv differs: {bench}")

# Register offsets
ADDR_STATUS      = 0x008
ADDR_IRQ_ENABLE  = 0x00C
ADDR_PASS_CYCLES = 0x014
ADDR_SKIP_COUNT  = 0x018
ADDR_CTRL        = 0x004
ADDR_ESHIFT      = 0x020
ADDR_ZSTART1     = 0x040

STATUS_APPLY_PENDING = 0x01
STATUS_PASS_BUSY     = 0x02
STATUS_PASS_DONE     = 0x04
STATUS_CORE_RESET    = 0x10

RESET_CORE_CYCLES = 40          # 4 clk_apb cycles of 10 ns at clk_core 1.0 ns
RESET_APB_CYCLES  = 4
DRAIN_CYCLES      = 32
CFG_SETTLE_CYCLES = 32
TRAFFIC_CYCLES    = 20000
ESHIFT_SAMPLE     = 525
ESHIFT_ZONE       = 6


def clip12(value):
    return max(-2048, min(2047, int(round(value))))


def beat_word(samples):
    word = 0
    for lane, sample in enumerate(samples):
        word |= (sample & 0xFFF) << (12 * lane)
    return word


def legal_parity(model, valid, last_parity):
    """A partition takes one beat in two cycles, so two beats of one parity never follow each other."""
    if not valid:
        return None
    parity = (model.beat - 1) % 2
    if parity == last_parity:
        raise ValueError(f"beats of parity {parity} in consecutive cycles at model cycle {model.cycles}")
    return parity


def lane_mask(known):
    mask = 0
    for lane in range(eq.LANES):
        bits = (known >> (16 * lane)) & 0xFFFF
        if bits == 0xFFFF:
            mask |= 1 << lane
        elif bits:
            raise ValueError("partly known output lane")
    return mask


# ===========================================================================
# Script builder
# ===========================================================================

class Script:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = SloughEqModel()
        self.records = []
        self.group = GROUP["setup"]
        self.mask_data = False
        self.in_flight = deque([(self.group, False)] * eq.LATENCY)
        self.quiet = DRAIN_CYCLES
        self.last_parity = None
        self.rails = {eq.OUT_MAX: 0, eq.OUT_MIN: 0}

    # -----------------------------------------------------------------------
    # Records
    # -----------------------------------------------------------------------

    def emit(self, op, flags=0, value=0, group=None):
        group = self.group if group is None else group
        self.records.append((op << 132) | (group << 124) | (flags << 120) | value)

    def set_group(self, name):
        self.group = GROUP[name]

    def cycle(self, valid=0, data=0, line=0, frame=0, feed=True, any_valid=False,
              drive_valid=None, drive_data=None, drive_line=None):
        """One clk_core cycle. The drive_* values, where given, are presented instead of the modeled ones."""
        if feed:
            out_valid, out_data, known = self.model.cycle(valid, data, line, frame)
            self.last_parity = legal_parity(self.model, valid, self.last_parity)
            group, masked = self.in_flight.popleft()
            self.in_flight.append((self.group, self.mask_data))
            lanes = 0 if masked else lane_mask(known)
            if out_valid and lanes == 0xF:
                for lane in range(eq.LANES):
                    value = eq._signed(out_data >> (16 * lane), 16)
                    if value in self.rails:
                        self.rails[value] += 1
        else:
            out_valid, out_data, lanes, group = 0, 0, 0xF, self.group
        if any_valid:
            lanes = 0
        present_valid = valid if drive_valid is None else drive_valid
        present_data = data if drive_data is None else drive_data
        present_line = line if drive_line is None else drive_line
        active = present_valid or present_line or frame
        self.quiet = 0 if active else self.quiet + 1

        idle = not active and not out_valid and not any_valid and lanes == 0xF
        if idle:
            last = self.records[-1] if self.records else None
            if (last is not None and last >> 132 == OP_IDLE
                    and (last >> 124) & 0xFF == group and last & 0xFFFFFFFF < 0xFFFFFFFF):
                self.records[-1] = last + 1
            else:
                self.emit(OP_IDLE, value=1, group=group)
            return out_valid
        flags = FLAG_ANY_VALID if any_valid else 0
        value = ((frame & 1) << 119) | ((present_line & 1) << 118) | ((present_valid & 1) << 117)
        value |= (present_data & ((1 << 48) - 1)) << 69
        value |= (out_valid & 1) << 68 | lanes << 64 | (out_data & ((1 << 64) - 1))
        self.emit(OP_CYCLE, flags, value, group)
        return out_valid

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def drain(self, count=DRAIN_CYCLES):
        if self.quiet < count:
            self.idle(count - self.quiet)

    def mark(self, code):
        self.emit(OP_MARK, value=code)

    def sync(self):
        self.emit(OP_SYNC)

    # -----------------------------------------------------------------------
    # APB
    # -----------------------------------------------------------------------

    def write(self, addr, data, flags=0, strb=0xF):
        if not flags & FLAG_BACKGROUND:
            self.drain()
        self.emit(OP_WRITE, flags, (strb << 108) | (addr << 64) | (data & 0xFFFFFFFF))

    def read(self, addr, expect, mask=0xFFFFFFFF, flags=0):
        if not flags & FLAG_BACKGROUND:
            self.drain()
        self.emit(OP_READ, flags, (mask << 76) | (addr << 64) | (expect & mask))

    def poll(self, addr, expect, mask):
        self.drain()
        self.emit(OP_POLL, 0, (mask << 76) | (addr << 64) | (expect & mask))

    def configure(self, cfg, flags=0):
        for addr, data in cfg.register_writes():
            self.write(addr, data, flags)

    def apply(self, cfg, flags=0, cancelled=False):
        self.drain()
        self.emit(OP_APPLY, flags)
        if not cancelled:
            self.model.apply(cfg)

    def frame_strobe(self, line=0):
        self.cycle(line=line, frame=1)

    def load(self, cfg, figure=False):
        """Write, apply and strobe cfg, and wait for its pass when it starts one."""
        self.configure(cfg)
        self.apply(cfg)
        self.frame_strobe()
        if cfg.update_en:
            self.wait_pass(figure)
        self.idle(CFG_SETTLE_CYCLES)

    def wait_pass(self, figure=False, skips=None):
        self.drain()
        self.emit(OP_PASS, value=PASS_FIGURE if figure else 0)
        result = self.model.last_pass
        expected = result["skips"] if skips is None else skips
        if expected is not None:
            saved = self.group
            self.set_group("skip_count")
            self.read(ADDR_SKIP_COUNT, expected, 0x7FF)
            self.group = saved
        return result

    # -----------------------------------------------------------------------
    # Indirect access
    # -----------------------------------------------------------------------

    @staticmethod
    def _where(part, slot, zone, tap=0):
        return (part << 113) | (slot << 109) | (zone << 106) | (tap << 102)

    def check_tap(self, part, slot, zone, tap, flags=0):
        value = self.model.tap(part, slot, zone, tap)
        if value is None:
            return False
        self.drain()
        self.emit(OP_TAPRD, flags, self._where(part, slot, zone, tap) | (value & ((1 << 64) - 1)))
        return True

    def check_energy(self, part, slot, zone):
        fields = self.model.energy_fields(part, slot, zone)
        known = 0
        values = [0, 0, 0, 0]
        for index, item in enumerate(fields):
            if item is not None:
                known |= 1 << index
                values[index] = item
        if not known:
            return False
        self.drain()
        word = eq.pack_energy(*values)
        self.emit(OP_ENRD, 0, self._where(part, slot, zone) | (known << 98) | word)
        return True

    def check_term_sums(self, part, slot, zone, sums, steps, counts):
        """ENERGY_RD whose E0 and E1 may each fall short of sums by up to counts times steps."""
        self.drain()
        smoothed = self.model.energy_fields(part, slot, zone)[3]
        value = self._where(part, slot, zone) | (counts[1] << 98) | (counts[0] << 96)
        value |= ((steps[1] & 0xFFFF) << 80) | ((steps[0] & 0xFFFF) << 64) | (smoothed << 50)
        value |= ((sums[1] & ((1 << 25) - 1)) << 24) | sums[0]
        self.emit(OP_ENSUM, 0, value)

    def write_tap(self, part, slot, zone, tap, value):
        self.drain()
        self.model.set_tap(part, slot, zone, tap, value & 0x3FFF)
        self.emit(OP_TAPWR, 0, self._where(part, slot, zone, tap) | (value & 0x3FFF))

    def forget_energy(self):
        """Mark every E0, E1 and frozen flag unknown, and keep S."""
        for part in range(eq.PARTS):
            for slot in range(eq.SLOTS):
                for zone in range(eq.ZONES):
                    smoothed = self.model.energy_fields(part, slot, zone)[3]
                    self.model.set_energy(part, slot, zone, None, None, None, smoothed)

    def forget_touched_energy(self, cleared):
        """After a load pass with traffic, a word that took a term may or may not hold it."""
        for part in range(eq.PARTS):
            for slot in range(eq.SLOTS):
                for zone in range(eq.ZONES):
                    sum0, sum1, frozen, smoothed = self.model.energy_fields(part, slot, zone)
                    if (sum0, sum1, frozen) != cleared:
                        self.model.set_energy(part, slot, zone, None, None, None, smoothed)

    # -----------------------------------------------------------------------
    # Resets
    # -----------------------------------------------------------------------

    def core_reset(self, drive, cycles=RESET_CORE_CYCLES):
        """Core reset in mid-traffic, with drive(i) giving the beat presented i cycles after the fall.

        The fall is at the middle of cycle k and the release at the middle of
        cycle k + cycles, so R0 ends cycle k + cycles. Cycles k to k + 2 still
        show results, later ones are zero until R0 + 4.
        """
        self.emit(OP_CRESET, FLAG_BACKGROUND, cycles)
        for index in range(3):
            valid, data, line = drive(index)[:3]
            self.cycle(0, 0, 0, feed=True, drive_valid=valid, drive_data=data, drive_line=line)
        for index in range(3, cycles + 4):
            valid, data, line, *frame = drive(index)
            self.cycle(feed=False, drive_valid=valid, drive_data=data, drive_line=line,
                       frame=frame[0] if frame else 0)
        self.model.core_reset()
        self.in_flight = deque([(self.group, False)] * eq.LATENCY)
        self.forget_energy()

    def random_lines(self, cycles, gap_percent):
        """Lines of zero samples that the bench draws itself, with their results drained.

        After a beat, the bench leaves a gap with the given probability. The
        model sees idle cycles in place of the lines, which leaves every
        energy sum as it is.
        """
        self.emit(OP_MARK, value=(gap_percent << 40) | (cycles << 8) | MARK_RANDOM_LINES)
        for _ in range(eq.LATENCY + 2):
            self.model.cycle(0, 0)
        self.in_flight = deque([(self.group, False)] * eq.LATENCY)
        self.last_parity = None
        self.quiet = eq.LATENCY + 2

    def apb_reset(self, background=False):
        self.emit(OP_ARESET, FLAG_BACKGROUND if background else 0, RESET_APB_CYCLES)

    # -----------------------------------------------------------------------
    # Lines
    # -----------------------------------------------------------------------

    def line(self, periods, sample, lead=24, group_of=None, window=False, gap_of=None):
        """Strobe, then periods x 32 beats, with sample(channel, period) giving x."""
        self.cycle(line=1)
        self.idle(lead - 1)
        if window:
            self.mark(MARK_WINDOW_OPEN)
        for period in range(periods):
            if group_of is not None:
                self.set_group(group_of(period))
            for beat in range(eq.BEATS):
                data = beat_word([sample(4 * beat + lane, period) for lane in range(eq.LANES)])
                self.cycle(1, data)
                if gap_of is not None:
                    self.idle(gap_of(period, beat))
        self.drain()
        if window:
            self.mark(MARK_WINDOW_CLOSE)

    # -----------------------------------------------------------------------
    # Output
    # -----------------------------------------------------------------------

    def save(self):
        self.emit(OP_END)
        path = CASES / f"{self.name}.hex"
        with path.open("w") as handle:
            handle.write(f"// {self.name}.hex : generated by tests/gen_cases.py from model/eq_model.py\n")
            for record in self.records:
                handle.write(f"{record:034x}\n")
        cycles = sum((r & 0xFFFFFFFF) if r >> 132 == OP_IDLE else 1
                     for r in self.records if r >> 132 in (OP_IDLE, OP_CYCLE))
        print(f"{path.relative_to(ROOT)}: {len(self.records)} records, {cycles} modeled cycles")


# ===========================================================================
# Prototypes and signals
# ===========================================================================

def lowpass_taps(cutoff, gain=1.0):
    taps = []
    for k in range(eq.TAPS):
        n = k - 7.5
        window = 0.54 - 0.46 * math.cos(2 * math.pi * k / (eq.TAPS - 1))
        taps.append(math.sin(2 * math.pi * cutoff * n) / (math.pi * n) * window)
    scale = gain * 8192 / sum(taps)
    return [max(-8192, min(8191, round(value * scale))) for value in taps]


def emphasis_taps():
    low = lowpass_taps(0.12)
    wide = lowpass_taps(0.42, 1.6)
    return [max(-8192, min(8191, round(1.9 * b - 0.9 * a))) for a, b in zip(low, wide)]


def random_taps(rng, span):
    return [rng.randint(-span, span) for _ in range(eq.TAPS)]


class EchoLine:
    """Decaying echoes whose centre frequency falls with depth."""

    def __init__(self, rng, periods, amplitude=1900.0, floor=60.0):
        self.periods = periods
        self.amplitude = amplitude
        self.phase = [rng.uniform(0, 2 * math.pi) for _ in range(128)]
        self.gain = [0.6 + 0.4 * rng.random() for _ in range(128)]
        self.noise = [[rng.gauss(0, floor) for _ in range(periods)] for _ in range(128)]
        self.table = [[self._value(channel, period) for period in range(periods)]
                      for channel in range(128)]

    def _value(self, channel, period):
        depth = period / self.periods
        envelope = self.amplitude * self.gain[channel] * math.exp(-2.6 * depth)
        frequency = 0.34 - 0.24 * depth
        angle = 2 * math.pi * frequency * period + self.phase[channel]
        tone = math.sin(angle) + 0.35 * math.sin(2 * angle + 0.7)
        return clip12(envelope * tone + self.noise[channel][period])

    def __call__(self, channel, period):
        return self.table[channel][period]


def spread(count=64):
    """(part, slot, zone, tap) over all partitions, slots, zones and taps."""
    points = []
    for index in range(count):
        part = index % eq.PARTS
        zone = (index // eq.PARTS) % eq.ZONES
        slot = (5 * part + 3 * zone + index // 64) % eq.SLOTS
        tap = (part + 2 * zone + 7 * (index // 64)) % eq.TAPS
        points.append((part, slot, zone, tap))
    return points


def base_config(**changes):
    cfg = Config(update_en=1, load_pass=1, eshift=6, kt=0, ks=0, emin=0,
                 woffset=0, wslope=1024, wload=512, sstart=4096,
                 zstart=[6, 12, 18, 24, 30, 36, 42],
                 fstep=[700, 520, 4095, 330, 900, 64, 1200],
                 p0=lowpass_taps(0.12), p1=emphasis_taps())
    for name, value in changes.items():
        setattr(cfg, name, value)
    return cfg.checked()


def copy_config(cfg, **changes):
    values = {item.name: getattr(cfg, item.name) for item in fields(Config)}
    values.update(changes)
    for name in ("zstart", "fstep", "p0", "p1"):
        values[name] = list(values[name])
    return Config(**values).checked()


def start(script, cfg, irq=False):
    """Load pass from power-up contents, as every data test begins."""
    if irq:
        script.write(ADDR_IRQ_ENABLE, STATUS_PASS_DONE)
    script.set_group("load_pass")
    script.load(cfg)
    script.set_group("stream")


# ===========================================================================
# workload: load pass, frame of echo lines, regular pass, more lines
# ===========================================================================

def gen_workload():
    script = Script("workload", SEED + 1)
    periods = 48
    cfg = base_config(eshift=6, kt=2, ks=1, emin=64, woffset=-200, wslope=2400,
                      wload=384, sstart=2600)
    start(script, cfg, irq=True)

    script.mark(MARK_LATENCY_ON)
    for index in range(4):
        script.line(periods, EchoLine(script.rng, periods), lead=20 + 4 * index, window=True)
        script.idle(40)

    script.set_group("regular_pass")
    regular = copy_config(cfg, load_pass=0)
    script.configure(regular)
    script.apply(regular)
    script.frame_strobe()
    result = script.wait_pass(figure=True)
    assert result["skips"] == 0, result

    script.set_group("taps")
    for point in spread(64):
        script.check_tap(*point)
    script.set_group("energy")
    for part, slot, zone, _ in spread(16):
        script.check_energy(part, slot, zone)

    script.set_group("stream_after_update")
    regular_off = copy_config(regular, update_en=0)
    script.configure(regular_off)
    script.apply(regular_off)
    script.frame_strobe()
    script.idle(CFG_SETTLE_CYCLES)
    for index in range(2):
        script.line(periods, EchoLine(script.rng, periods), lead=24, window=True)
        script.idle(40)
    script.mark(MARK_LATENCY_OFF)
    script.save()


# ===========================================================================
# update: every channel-zone above EMIN, then a regular pass with the stream idle
# ===========================================================================

def gen_update():
    script = Script("update", SEED + 2)
    rng = script.rng
    cfg = base_config(eshift=4, kt=3, ks=2, emin=100, woffset=100, wslope=900,
                      wload=700, sstart=3000, zstart=[2, 4, 6, 8, 10, 12, 14],
                      fstep=[1500, 2100, 64, 4095, 0, 3000, 600],
                      p0=random_taps(rng, 5000), p1=random_taps(rng, 5000))
    start(script, cfg, irq=True)

    script.set_group("energy")
    for part, slot, zone, _ in spread(8):
        script.check_energy(part, slot, zone)

    script.set_group("stream")
    tones = [(rng.uniform(0.02, 0.48), rng.uniform(300, 1900)) for _ in range(128)]
    for index in range(2):
        noise = [[rng.gauss(0, 40) for _ in range(16)] for _ in range(128)]

        def sample(channel, period, index=index, noise=noise):
            frequency, amplitude = tones[channel]
            value = amplitude * math.sin(2 * math.pi * frequency * (period + 16 * index) + channel)
            return clip12(value + noise[channel][period])
        script.line(16, sample)
        script.idle(30)

    script.set_group("energy")
    for part, slot, zone, _ in spread(32):
        script.check_energy(part, slot, zone)

    script.set_group("regular_pass")
    regular = copy_config(cfg, load_pass=0)
    script.configure(regular)
    script.apply(regular)
    script.frame_strobe()
    result = script.wait_pass(figure=True)
    assert result["skips"] == 0, result

    script.set_group("taps")
    for point in spread(64):
        script.check_tap(*point)
    script.set_group("energy")
    for part, slot, zone, _ in spread(24):
        script.check_energy(part, slot, zone)

    script.set_group("stream_after_update")
    regular_off = copy_config(regular, update_en=0)
    script.configure(regular_off)
    script.apply(regular_off)
    script.frame_strobe()
    script.idle(CFG_SETTLE_CYCLES)
    script.line(16, lambda channel, period: clip12(1500 * math.sin(0.7 * period + channel)))

    beat_before_strobe(script, cfg)
    passes_in_traffic(script, cfg, SKIP_PASSES)
    script.save()


# ===========================================================================
# Energy terms around strobes, and passes under traffic
# ===========================================================================

def one_zone_config(cfg, zone, **changes):
    """One zone at fraction 0 for the whole line."""
    zstart = [0 if k <= zone else 1000 + k for k in range(1, 8)]
    values = dict(update_en=0, load_pass=0, eshift=4, zstart=zstart, fstep=[0] * 7)
    values.update(changes)
    return copy_config(cfg, **values)


def late_strobe_energy(script, cfg):
    """Two samples of one slot two cycles apart, in zone 7, whose words the last load pass cleared."""
    zone7 = one_zone_config(cfg, 7)
    script.set_group("setup")
    script.configure(zone7)
    script.apply(zone7)
    script.frame_strobe()
    script.poll(ADDR_STATUS, 0, STATUS_APPLY_PENDING)

    # A strobe in cycle t with beats running: beat 0 of the old line in
    # t + 6 and of the new line in t + 8 both reach slot 0 of partition 0.
    script.set_group("late_strobe_energy")
    before = script.model.energy_fields(0, 0, 7)
    silent = beat_word([0] * 4)
    script.cycle(line=1)
    script.idle(23)
    for _ in range(eq.BEATS + 26):
        script.cycle(1, silent)
    script.cycle(1, silent, line=1)
    for _ in range(5):
        script.cycle(1, silent)
    script.cycle(1, beat_word([1000, 0, 0, 0]))
    script.cycle(1, silent)
    script.cycle(1, beat_word([1500, 0, 0, 0]))
    for _ in range(eq.BEATS - 1):
        script.cycle(1, silent)
    script.drain()
    assert script.model.energy_fields(0, 0, 7)[0] == before[0] + 62500 + 140625
    script.check_energy(0, 0, 7)

    # A strobe held for three cycles, with beat 0 in t + 8 and again in t + 10
    script.set_group("long_strobe_energy")
    before = script.model.energy_fields(2, 0, 7)
    for _ in range(3):
        script.cycle(line=1)
    script.idle(5)
    script.cycle(1, beat_word([0, 1000, 0, 0]))
    script.idle(1)
    script.cycle(1, beat_word([0, 1500, 0, 0]))
    for _ in range(eq.BEATS - 1):
        script.cycle(1, silent)
    script.drain()
    assert script.model.energy_fields(2, 0, 7)[0] == before[0] + 62500 + 140625
    script.check_energy(2, 0, 7)


def beat_before_strobe(script, cfg):
    """Beat 0 of period 6 in the cycle before the frame strobe of a regular pass."""
    script.set_group("setup")
    zone0 = one_zone_config(cfg, 0)
    script.configure(zone0)
    script.apply(zone0)
    script.frame_strobe()
    script.poll(ADDR_STATUS, 0, STATUS_APPLY_PENDING)

    script.set_group("beat_before_strobe")
    regular = copy_config(zone0, update_en=1, ks=0, emin=0)
    script.configure(regular)
    script.apply(regular)
    script.cycle(line=1)
    script.idle(23)
    for _ in range(6 * eq.BEATS + 1):
        script.cycle(1, beat_word([1000] * 4))
    script.frame_strobe()
    script.wait_pass()
    assert script.model.energy_fields(0, 0, 0)[:3] == (0, 0, 0)
    for part in range(eq.PARTS):
        script.check_energy(part, 0, 0)
    script.check_energy(0, 1, 0)


def data_lines(script, cycles, sample):
    """Strobed lines of 2 to 12 periods with gaps, beats in about 60% of the cycles."""
    rng = script.rng
    spent = 0
    while spent < cycles:
        lead = rng.randint(8, 30)
        script.cycle(line=1)
        script.idle(lead - 1)
        spent += lead
        for index in range(eq.BEATS * rng.randint(2, 12)):
            period, beat = divmod(index, eq.BEATS)
            script.cycle(1, beat_word([sample(4 * beat + lane, period) for lane in range(eq.LANES)]))
            spent += 1
            if rng.random() < 0.27:
                gap = rng.randint(1, 4)
                script.idle(gap)
                spent += gap


# name, EMIN, ZSTART, share of silent channel-zones, cycles of lines before
# the frame strobe, gap rate of the lines during the pass, words compared
SKIP_PASSES = (("skips_in_traffic", 30000, [2, 4, 6, 8, 10, 12, 14], 0.3, 300, 0, 32),
               ("skips_in_traffic", 30000, [1, 2, 3, 4, 5, 6, 7], 0.5, 3000, 0, 32))
READER_PASSES = (("energy_reads_in_pass", 0, [2, 4, 6, 8, 10, 12, 14], 0.0, 1200, 27, 32),)
READER_READS = 150


def passes_in_traffic(script, cfg, cases):
    """Regular passes during lines that the bench draws.

    Each run ends with these passes, because a lost energy command stops the
    simulation at an assertion in the partition.
    """
    rng = script.rng

    # Outputs are left out, and so is the energy word that
    # beat_before_strobe checks, so that a fault there shows only once.
    script.mask_data = True
    for name, emin, zstart, silent, lead_cycles, gap_percent, checked in cases:
        script.set_group(name)
        regular = copy_config(cfg, load_pass=0, eshift=4, emin=emin, zstart=zstart, fstep=[0] * 7)
        script.configure(regular)
        script.apply(regular)

        # Silent channel-zones read E0 < EMIN, so that the reads of the pass
        # run ahead of its tap steps, which full-rate lines hold back.
        amplitude = [[0 if rng.random() < silent else rng.randint(300, 2000) for _ in range(eq.ZONES)]
                     for _ in range(128)]
        tone = [rng.uniform(0.02, 0.48) for _ in range(128)]

        def sample(channel, period):
            zone = sum(1 for start in zstart if period >= start)
            value = amplitude[channel][zone] * math.sin(2 * math.pi * tone[channel] * period + channel)
            return clip12(value)
        data_lines(script, lead_cycles, sample)
        script.frame_strobe()
        if name == "energy_reads_in_pass":
            script.emit(OP_MARK, value=(READER_READS << 8) | MARK_READER_ON)
        script.random_lines(TRAFFIC_CYCLES, gap_percent)
        result = script.wait_pass()
        if name == "energy_reads_in_pass":
            script.mark(MARK_READER_OFF)
        print(f"  {name}: {result}")
        assert emin == 0 or result["skips"] > 300, result
        for part, slot, zone, _ in spread(checked):
            if (part, slot, zone) != (0, 0, 0):
                script.check_energy(part, slot, zone)
    script.mask_data = False


def eshift_change(script, cfg):
    """ESHIFT 7 to 8 at a frame strobe in the fourth period of a line, in zone 6 throughout."""
    script.set_group("setup")
    old = one_zone_config(cfg, ESHIFT_ZONE, eshift=7)
    script.configure(old)
    script.apply(old)
    script.frame_strobe()
    script.poll(ADDR_STATUS, 0, STATUS_APPLY_PENDING)

    script.set_group("eshift_change")
    new = copy_config(old, eshift=8)
    script.configure(new)
    script.apply(new)
    before = {(part, slot): script.model.energy_fields(part, slot, ESHIFT_ZONE)
              for part in (0, 1) for slot in range(eq.SLOTS)}
    strobe = 3 * eq.BEATS + 16
    script.cycle(line=1)
    script.idle(23)
    for index in range(6 * eq.BEATS):
        script.cycle(1, beat_word([ESHIFT_SAMPLE] * 4), frame=1 if index == strobe else 0)
    script.drain()

    # Beats within one latency before the strobe, or 24 cycles after it,
    # may use either ESHIFT. The sums count them with the old one.
    square = ESHIFT_SAMPLE * ESHIFT_SAMPLE
    old_term = (square + 64) >> 7
    new_term = (square + 128) >> 8
    for (part, slot), (sum0, sum1, frozen, _) in before.items():
        assert frozen == 0
        counts = [0, 0]
        for period in range(6):
            offset = period * eq.BEATS + 2 * slot + part - strobe
            term = new_term if offset > 24 else old_term
            sum0 += term
            sum1 += term if period else 0
            if -eq.LATENCY <= offset <= 24:
                counts[0] += 1
                counts[1] += 1 if period else 0
        script.check_term_sums(part, slot, ESHIFT_ZONE, (sum0, sum1), (old_term - new_term,) * 2, counts)
    for part in range(eq.PARTS):
        for slot in range(eq.SLOTS):
            smoothed = script.model.energy_fields(part, slot, ESHIFT_ZONE)[3]
            script.model.set_energy(part, slot, ESHIFT_ZONE, None, None, None, smoothed)


# ===========================================================================
# limits: energy saturation, ratio ends and weight clamp
# ===========================================================================

SIGNAL_KINDS = 13


def limit_signal(kind, channel, period, rng_table):
    if kind == 0:
        return 2047                                             # full-scale DC
    if kind == 1:
        return -2048                                            # negative full scale
    if kind == 2:
        return 1500 if period % 2 == 0 else -1500               # Nyquist tone
    if kind == 3:
        amplitude = 2000 - 25 * period
        return amplitude if period % 2 == 0 else -amplitude     # decaying Nyquist
    if kind == 4:
        return 2000 - 20 * period                               # falling ramp
    if kind == 5:
        return 400 + 40 * period                                # rising ramp
    if kind == 6:
        return clip12(2000 * math.cos(2 * math.pi * 0.04 * period + channel))
    if kind == 7:
        return rng_table[channel][period] % 7 - 3               # weak
    if kind == 8:
        return 0
    if kind == 9:
        return clip12(1800 * math.cos(math.pi * period / 2 + channel))
    if kind == 10:
        return clip12(rng_table[channel][period] % 4096 - 2048)  # full-scale noise
    if kind == 11:
        return 2047 if period % 2 == 0 else -2048                # full-scale Nyquist
    return 150 if (rng_table[channel][period] >> 3) % 2 else -150


def limits_coverage(script, checked, cfg):
    """Count the corner cases that the checked channel-zones reach, and stop if one is missing."""
    counts = dict.fromkeys(("frozen", "skipped", "weak", "ratio_plus_one", "ratio_clamp_high",
                            "ratio_clamp_low", "weight_clamp_low", "weight_clamp_high"), 0)
    for part, slot, zone, _ in checked:
        sum0, sum1, frozen, smoothed = script.model.energy_fields(part, slot, zone)
        counts["frozen"] += frozen
        if sum0 < cfg.emin:
            counts["skipped"] += 1
            continue
        counts["weak"] += sum0 < 64
        counts["ratio_plus_one"] += sum1 == sum0
        counts["ratio_clamp_high"] += sum1 > sum0
        counts["ratio_clamp_low"] += -sum1 > sum0
        updated = eq.smooth(smoothed, eq.centroid_q13(eq.ratio_q14(sum0, sum1)), cfg.ks)
        raw = cfg.woffset + ((cfg.wslope * updated) >> 13)
        counts["weight_clamp_low"] += raw < 0
        counts["weight_clamp_high"] += raw > eq.WEIGHT_MAX
    print(f"  limits at ESHIFT {cfg.eshift}: {counts}")
    # sums freeze only at small shifts, and round to a few LSB only at large ones
    needed = [name for name in counts if name != ("weak" if cfg.eshift == 0 else "frozen")]
    missing = [name for name in needed if counts[name] == 0]
    if missing:
        raise SystemExit(f"limits at ESHIFT {cfg.eshift} no longer reach {missing}")


def gen_limits():
    script = Script("limits", SEED + 3)
    rng = script.rng
    table = [[rng.getrandbits(16) for _ in range(64)] for _ in range(128)]
    kinds = [channel % SIGNAL_KINDS for channel in range(128)]

    def sample(channel, period):
        return limit_signal(kinds[channel], channel, period, table)

    p0 = [-8192, -8000, -6000, -4000, -2000, -100, 0, 100, 3000, -7000, 5000, -8192, 2000, 0, -1, 8191]
    p1 = [8191, 8000, 6000, 4000, 2000, 100, 0, -100, -3000, 7000, -5000, 8191, -2000, 8191, 1, -8192]
    cfg = base_config(eshift=0, kt=0, ks=0, emin=2, woffset=-300, wslope=1600, wload=512,
                      sstart=100, zstart=[4, 8, 12, 16, 20, 24, 28], fstep=[0] * 7,
                      p0=p0, p1=p1)
    start(script, cfg)

    checked = []
    for channel in range(0, 128, 3):
        part, slot = eq.part_slot_of(channel)
        checked.append((part, slot, (channel // 3) % eq.ZONES, channel % eq.TAPS))

    for shift, offset, slope in ((0, -300, 1600), (15, 1300, -1600)):
        setup = copy_config(cfg, update_en=0, load_pass=0, eshift=shift,
                            woffset=offset, wslope=slope)
        if shift:
            script.set_group("setup")
            script.configure(setup)
            script.apply(setup)
            script.frame_strobe()
            script.idle(CFG_SETTLE_CYCLES)

        script.set_group("stream")
        for _ in range(2):
            script.line(32, sample)
            script.idle(30)

        script.set_group("energy_limits")
        for part, slot, zone, _ in checked:
            script.check_energy(part, slot, zone)

        limits_coverage(script, checked, setup)

        script.set_group("ratio_limits")
        regular = copy_config(setup, update_en=1)
        script.configure(regular)
        script.apply(regular)
        script.frame_strobe()
        script.wait_pass()

        script.set_group("weight_clamp")
        for point in checked:
            script.check_tap(*point)
            script.check_tap(point[0], point[1], point[2], (point[3] + 5) % eq.TAPS)
        script.set_group("ratio_limits")
        for part, slot, zone, _ in checked[::2]:
            script.check_energy(part, slot, zone)

        for part in range(eq.PARTS):
            for slot in range(eq.SLOTS):
                for zone in range(eq.ZONES):
                    taps = [script.model.tap(part, slot, zone, k) for k in range(eq.TAPS)]
                    for k, value in enumerate(taps):
                        assert min(p0[k], p1[k]) <= value <= max(p0[k], p1[k])

    script.set_group("stream")
    script.line(12, sample)

    # WLOAD above 1024 loads the taps of prototype 1
    script.set_group("load_weight_clamp")
    for wload, sstart in ((1025, 321), (2047, 8000)):
        clamped = copy_config(cfg, wload=wload, sstart=sstart)
        script.load(clamped)
        for point in spread(32):
            script.check_tap(*point)
            assert script.model.tap(*point) == p1[point[3]]
        for part, slot, zone, _ in spread(8):
            script.check_energy(part, slot, zone)
    script.line(6, sample)

    late_strobe_energy(script, cfg)
    eshift_change(script, cfg)
    passes_in_traffic(script, cfg, READER_PASSES)
    script.save()


# ===========================================================================
# convergence: output rails, then tap steps from both sides
# ===========================================================================

def gen_convergence():
    script = Script("convergence", SEED + 4)
    rng = script.rng

    # output saturation at both rails, with both tap extremes
    for tap_value in (8191, -8192):
        cfg = base_config(kt=0, p0=[tap_value] * 16, p1=[tap_value] * 16, wload=300,
                          zstart=[2, 4, 6, 8, 10, 12, 14])
        script.set_group("load_pass")
        script.load(cfg)
        script.set_group("saturation")

        def sample(channel, period):
            kind = channel % 6
            if kind == 0:
                return 2047
            if kind == 1:
                return -2048
            if kind == 2:
                return 2047 if period % 2 else -2048
            if kind == 3:
                return rng.randint(-40, 40)
            if kind == 4:
                return 1 if period % 3 else -1
            return rng.randint(-2048, 2047)
        script.line(18, sample)
        script.idle(30)

    print(f"  saturated outputs: {script.rails}")
    if min(script.rails.values()) == 0:
        raise SystemExit("saturation no longer reaches both output rails")

    # steps of KT toward a fixed target
    target_weight = 512
    cfg = base_config(eshift=0, kt=6, ks=3, emin=1000, woffset=target_weight, wslope=0,
                      wload=target_weight, sstart=5000, zstart=[1, 2, 3, 4, 5, 6, 7],
                      fstep=[0] * 7, p0=random_taps(rng, 6000), p1=random_taps(rng, 6000))
    script.set_group("load_pass")
    script.load(cfg)
    goal = eq.targets(cfg, target_weight)

    distances = [1, -1, 2, -2, 3, -3, 31, -31, 32, -32, 33, -33, 63, -63, 64, -64, 96, -96, 5000, -5000]
    points = []
    for index, distance in enumerate(distances):
        part = index % eq.PARTS
        slot = (3 * index + 1) % eq.SLOTS
        zone = (index // 2 + index // 16) % eq.ZONES
        tap = (5 * index + index // 16) % eq.TAPS
        value = max(-8192, min(8191, goal[tap] + distance))
        script.write_tap(part, slot, zone, tap, value)
        points.append((part, slot, zone, tap))
    assert len(set(points)) == len(points)
    used = {(part, slot) for part, slot, _, _ in points}

    # Every partition and tap position starts 1, 2, 4, 8 and 16 below the
    # target, where a pass must still move the tap by one LSB.
    script.set_group("small_steps")
    small = []
    for part in range(eq.PARTS):
        slots = [slot for slot in range(eq.SLOTS) if (part, slot) not in used][:3]
        for offset, slot in enumerate(slots):
            zone = (part + 3 * offset) % eq.ZONES
            for tap in range(eq.TAPS):
                distance = 1 << ((tap + part + offset) % 5)
                assert goal[tap] - distance >= -8192
                script.write_tap(part, slot, zone, tap, goal[tap] - distance)
            small.append((part, slot))
    active = used | set(small)

    def energy_line(channel, period):
        part, slot = eq.part_slot_of(channel)
        if (part, slot) in active:
            return 1200 if period % 2 else -900
        return 5 if period % 2 else -5

    idle_points = [point for point in spread(64) if point[:2] not in active]
    assert len(idle_points) >= 32

    # Zones of 16 periods at fraction 0, so that every tap of every zone
    # reaches an output, and one that failed to move shows there.
    long_zones = copy_config(cfg, update_en=0, load_pass=0, zstart=[16 * k for k in range(1, 8)])
    short_zones = copy_config(cfg, update_en=0, load_pass=0)

    def check_line():
        script.set_group("small_steps")
        script.load(long_zones)
        script.line(8 * eq.TAPS, energy_line)
        script.idle(30)
        script.load(short_zones)

    for round_index, kt in enumerate((6, 6, 1, 15)):
        script.set_group("stream")
        script.line(8, energy_line)
        script.idle(30)
        script.set_group("tap_step")
        regular = copy_config(cfg, load_pass=0, kt=kt)
        script.configure(regular)
        script.apply(regular)
        script.frame_strobe()

        # Indirect writes meet the reads of the pass, and the pass skips
        # their channel-zones, so only the written value can remain.
        script.set_group("tap_write_in_pass")
        written = idle_points[8 * round_index:8 * round_index + 8]
        for point in written:
            script.write_tap(*point, rng.randint(-8192, 8191))
        script.check_tap(*written[0])
        script.read(ADDR_STATUS, STATUS_PASS_BUSY, STATUS_PASS_BUSY)

        script.set_group("tap_step")
        script.wait_pass()
        for point in points:
            script.check_tap(*point)
        for part, slot, zone, _ in points[:6]:
            script.check_energy(part, slot, zone)
        script.set_group("tap_write_in_pass")
        for point in written:
            script.check_tap(*point)
        if round_index in (0, 3):
            check_line()

    for part, slot, zone, tap in points[:6]:
        assert script.model.tap(part, slot, zone, tap) == goal[tap]
    script.save()


# ===========================================================================
# pass_streams: traffic and gaps while a load pass runs
# ===========================================================================

def gen_pass_streams():
    script = Script("pass_streams", SEED + 5)
    rng = script.rng
    cfg = base_config(eshift=3, kt=0, wload=600, sstart=1234,
                      zstart=[3, 6, 9, 12, 15, 18, 21],
                      p0=random_taps(rng, 4000), p1=random_taps(rng, 4000))
    start(script, cfg)
    noise = [[rng.randint(-1800, 1800) for _ in range(64)] for _ in range(128)]

    def sample(channel, period):
        return noise[channel][period]
    script.line(8, sample)
    script.idle(30)

    def gaps(count, repeats):
        order = list(range(count + 1))
        pattern = []
        for _ in range(repeats):
            rng.shuffle(order)
            pattern += order
        return pattern

    for rewrite in (True, False):
        second = cfg if rewrite else copy_config(cfg, wload=200, sstart=777)
        if not rewrite:
            script.configure(second)
            script.apply(second)
        script.set_group("pass_with_gaps")
        script.mask_data = not rewrite
        script.frame_strobe()
        script.idle(20)

        # a line whose beats stand apart by every gap from 0 to 40 cycles
        pattern = gaps(40, 3)
        script.cycle(line=1)
        script.idle(7)
        for index, gap in enumerate(pattern):
            period, beat = divmod(index, eq.BEATS)
            data = beat_word([noise[4 * beat + lane][period] for lane in range(eq.LANES)])
            script.cycle(1, data)
            script.idle(gap)
        script.idle(20)
        script.read(ADDR_STATUS, STATUS_PASS_BUSY, STATUS_PASS_BUSY, FLAG_BACKGROUND)
        script.idle(60)

        # a full-rate line that starts while the pass runs
        script.set_group("line_mid_pass")
        script.read(ADDR_STATUS, STATUS_PASS_BUSY, STATUS_PASS_BUSY, FLAG_BACKGROUND)
        script.line(10, sample, lead=8)
        script.read(ADDR_STATUS, STATUS_PASS_BUSY, STATUS_PASS_BUSY, FLAG_BACKGROUND)
        script.sync()
        script.mask_data = False

        script.set_group("taps_after_pass")
        script.wait_pass()
        script.forget_touched_energy((0, 0, 0))
        for point in spread(48):
            script.check_tap(*point)
        for part, slot, zone, _ in spread(16):
            script.check_energy(part, slot, zone)
        script.set_group("stream")
        script.line(8, sample)
        script.idle(30)
    script.save()


# ===========================================================================
# depth: zone crossings, strobe timing and history clear
# ===========================================================================

def gen_depth():
    script = Script("depth", SEED + 6)
    rng = script.rng
    cfg = base_config(eshift=5, kt=0, ks=0, emin=0, woffset=0, wslope=1024, wload=512,
                      sstart=4096, zstart=[3, 5, 8, 9, 12, 14, 16],
                      fstep=[1000, 4095, 64, 0, 2000, 700, 3000],
                      p0=random_taps(rng, 7000), p1=random_taps(rng, 7000))
    start(script, cfg)

    # spread the taps over channel-zones with a regular pass
    seeds = [[rng.choice([-1, 1]) * rng.randint(50, 2000) for _ in range(17)] for _ in range(128)]
    script.line(17, lambda channel, period: seeds[channel][period])
    script.set_group("regular_pass")
    regular = copy_config(cfg, load_pass=0)
    script.configure(regular)
    script.apply(regular)
    script.frame_strobe()
    script.wait_pass()
    off = copy_config(cfg, update_en=0, load_pass=0)
    script.configure(off)
    script.apply(off)
    script.frame_strobe()
    script.idle(CFG_SETTLE_CYCLES)

    noise = [[rng.randint(-2000, 2000) for _ in range(64)] for _ in range(128)]

    def sample(channel, period):
        return noise[channel][period]

    # zone crossings and the clamp past the last zone
    script.line(22, sample, group_of=lambda period: "zone_crossing" if period < 16 else "zone_clamp")
    script.idle(40)

    # first beat exactly 8 cycles after the strobe
    script.set_group("min_lead")
    script.line(3, sample, lead=8)
    script.idle(20)

    # late strobe: beats in t+1..t+7 still count in the old line
    script.set_group("late_strobe")
    script.cycle(line=1)
    script.idle(7)
    period_beats = [(period, beat) for period in range(4) for beat in range(eq.BEATS)]
    for index, (period, beat) in enumerate(period_beats[:100]):
        strobe = 1 if index == 92 else 0
        script.cycle(1, beat_word([sample(4 * beat + lane, period) for lane in range(4)]), line=strobe)
    for period in range(3):
        for beat in range(eq.BEATS):
            script.cycle(1, beat_word([sample(4 * beat + lane, period + 10) for lane in range(4)]))
    script.idle(30)

    # strobe in the middle of a period, with a gap before the new line
    script.set_group("mid_period_strobe")
    script.cycle(line=1)
    script.idle(7)
    for index in range(32 + 13):
        period, beat = divmod(index, eq.BEATS)
        script.cycle(1, beat_word([sample(4 * beat + lane, period + 20) for lane in range(4)]))
    script.cycle(line=1)
    script.idle(11)
    for index in range(64):
        period, beat = divmod(index, eq.BEATS)
        script.cycle(1, beat_word([sample(4 * beat + lane, period + 30) for lane in range(4)]))
    script.idle(30)

    # strobe held for five cycles: each restarts the line, the last one sets the start
    script.set_group("long_strobe")
    for _ in range(5):
        script.cycle(line=1)
    script.idle(3)
    for index in range(80):
        period, beat = divmod(index, eq.BEATS)
        script.cycle(1, beat_word([sample(4 * beat + lane, period + 40) for lane in range(4)]))
        if index < 2:
            script.idle(1)
    script.idle(30)

    # history clear: a loud line, then a line that starts with silence
    script.set_group("stream")
    script.line(16, lambda channel, period: 2047 if (channel + period) % 2 else -2048)
    quiet = {channel for channel in range(128) if channel % 3}

    def fade_in(channel, period):
        if channel in quiet and period < 15:
            return 0
        return noise[channel][period]
    script.line(20, fade_in, lead=8,
                group_of=lambda period: "history_clear" if period < 16 else "stream")
    script.idle(20)

    # line and frame strobe in one cycle, with a new shadow load
    script.set_group("strobes_same_cycle")
    other = copy_config(off, zstart=[12, 2, 7, 30, 4, 9, 20],
                        fstep=[1000, 300, 4095, 800, 1500, 64, 2500])
    script.configure(other)
    script.apply(other)
    script.frame_strobe(line=1)
    script.idle(30)
    for period in range(34):
        for beat in range(eq.BEATS):
            script.cycle(1, beat_word([sample(4 * beat + lane, (period + 5) % 64)
                                       for lane in range(4)]))
    script.idle(30)

    # Core resets in mid-line. The taps differ by channel and zone, so a
    # beat count, zone or history that outlives the reset shows at the output.
    cases = (("reset_mid_line", 2 * eq.BEATS + 13, None),
             ("reset_period_end", 3 * eq.BEATS, None),
             ("reset_line_in_flight", 2 * eq.BEATS + 20, 3))
    for name, beats, strobe_lead in cases:
        script.set_group(name)
        script.configure(other)
        script.apply(other)
        script.frame_strobe()
        script.idle(CFG_SETTLE_CYCLES)
        script.cycle(line=1)
        script.idle(23)
        for index in range(beats):
            period, beat = divmod(index, eq.BEATS)
            strobe = 1 if strobe_lead is not None and index == beats - strobe_lead else 0
            script.cycle(1, beat_word([sample(4 * beat + lane, period + 7) for lane in range(4)]),
                         line=strobe)
        assert script.model.zone != 7
        script.core_reset(lambda index: (0, 0, 0))
        for index in range(3 * eq.BEATS):
            period, beat = divmod(index, eq.BEATS)
            script.cycle(1, beat_word([sample(4 * beat + lane, period + 50) for lane in range(4)]))
        script.drain()
        script.sync()
        script.poll(ADDR_STATUS, 0, STATUS_CORE_RESET)
    script.save()


# ===========================================================================
# resets: random start, resets in traffic, reset of a pending APPLY and of a pass
# ===========================================================================

def gen_resets():
    script = Script("resets", SEED + 7)
    rng = script.rng

    # random traffic, configuration and passes, then both resets together
    script.set_group("random_start")
    for _ in range(6):
        script.write(rng.choice([0x004, 0x020, 0x024, 0x02C, 0x038, 0x040, 0x060, 0x080]),
                     rng.getrandbits(32), FLAG_NOCHECK)
    script.write(ADDR_CTRL, 3, FLAG_NOCHECK)
    script.emit(OP_APPLY, FLAG_NOCHECK)

    # a second model only counts beats, to keep the random stream legal
    tracker = SloughEqModel()
    last_parity = [None]

    def random_beat(judged):
        valid = 1 if rng.random() < 0.7 else 0
        line = 1 if rng.random() < 0.01 else 0
        data = rng.getrandbits(48)
        probe = tracker.beat if not tracker._strobes & (1 << (eq.STROBE_LEAD - 1)) else 0
        if valid and probe % 2 == last_parity[0]:
            valid = 0
        tracker.cycle(valid, data, line)
        last_parity[0] = legal_parity(tracker, valid, last_parity[0])
        script.cycle(feed=False, any_valid=not judged, drive_valid=valid, drive_data=data, drive_line=line)
    for index in range(500):
        if index in (40, 300):
            tracker.cycle(0, 0)
            last_parity[0] = None
            script.cycle(feed=False, any_valid=True, frame=1)
        random_beat(False)
    script.emit(OP_ARESET, FLAG_BACKGROUND, RESET_APB_CYCLES)
    script.emit(OP_CRESET, FLAG_BACKGROUND, RESET_CORE_CYCLES)
    for index in range(3):
        random_beat(False)
    for index in range(3, RESET_CORE_CYCLES + 4):
        random_beat(True)

    # from R0+4 the beats count again, with taps and history unknown
    script.model = SloughEqModel()
    script.in_flight = deque([(script.group, False)] * eq.LATENCY)
    for index in range(300):
        valid = 1 if rng.random() < 0.7 else 0
        script.cycle(valid, rng.getrandbits(48))
    script.drain()
    script.sync()
    script.poll(ADDR_STATUS, 0, STATUS_CORE_RESET | STATUS_APPLY_PENDING)
    for addr in (ADDR_CTRL, ADDR_ESHIFT, ADDR_ZSTART1, ADDR_IRQ_ENABLE):
        script.read(addr, 0)

    cfg = base_config(eshift=2, kt=0, wload=450, sstart=2000, zstart=[2, 4, 6, 8, 10, 12, 14],
                      p0=random_taps(rng, 6000), p1=random_taps(rng, 6000))
    start(script, cfg)
    noise = [[rng.randint(-2000, 2000) for _ in range(64)] for _ in range(128)]

    def beat_at(period, beat):
        return beat_word([noise[4 * beat + lane][period % 64] for lane in range(4)])

    # core reset in mid-line, with a beat and a strobe at R0+3 that are ignored
    script.set_group("core_reset_traffic")
    script.cycle(line=1)
    script.idle(23)
    for index in range(3 * 32 + 10):
        period, beat = divmod(index, eq.BEATS)
        script.cycle(1, beat_at(period, beat))

    def during_reset(index):
        if index == RESET_CORE_CYCLES + 3:
            return 1, (1 << 48) - 1, 1
        return 1, beat_at(9, index % 32), 0
    script.core_reset(during_reset)
    script.set_group("first_accepted_beat")
    for index in range(4 * 32):
        period, beat = divmod(index, eq.BEATS)
        script.cycle(1, beat_at(period + 4, beat))
    script.set_group("core_reset_traffic")
    script.idle(30)
    script.poll(ADDR_STATUS, 0, STATUS_CORE_RESET)
    script.read(ADDR_STATUS, 0, STATUS_APPLY_PENDING | STATUS_PASS_BUSY)

    # the same with a frame strobe at R0+3 and a line strobe at R0+4: the
    # beats of R0+5 to R0+11 still count on from R0+4, R0+12 is beat 0 again
    for index in range(40):
        script.cycle(1, beat_at(20 + index // 32, index % 32))

    def strobes_at_release(index):
        if index == RESET_CORE_CYCLES + 3:
            return 0, 0, 0, 1
        return 1, beat_at(21, index % 32), 0
    script.core_reset(strobes_at_release)
    script.set_group("first_accepted_beat")
    script.cycle(1, beat_at(30, 0), line=1)
    for index in range(1, 3 * 32):
        period, beat = divmod(index, eq.BEATS)
        script.cycle(1, beat_at(period + 30, beat))
    script.set_group("core_reset_traffic")
    script.idle(30)
    script.poll(ADDR_STATUS, 0, STATUS_CORE_RESET)

    # shadow back to the configuration without a pass
    off = copy_config(cfg, update_en=0, load_pass=0)
    script.configure(off)
    script.apply(off)
    script.frame_strobe()
    script.idle(CFG_SETTLE_CYCLES)

    # APB reset in mid-line: the stream goes on unchanged
    script.set_group("apb_reset_traffic")
    script.cycle(line=1)
    script.idle(23)
    for index in range(5 * 32):
        period, beat = divmod(index, eq.BEATS)
        script.cycle(1, beat_at(period + 12, beat))
        if index == 40:
            script.apb_reset(background=True)
    script.drain()
    script.sync()
    for addr in (ADDR_CTRL, ADDR_ESHIFT, ADDR_ZSTART1, ADDR_STATUS):
        script.read(addr, 0)

    # APB reset during a pending APPLY: the core never loads it
    script.set_group("apply_cancel")
    other = copy_config(cfg, wload=100, zstart=[1, 1, 1, 2, 2, 3, 3], fstep=[4095] * 7)
    script.configure(other)
    script.apply(other, cancelled=True)
    script.apb_reset()
    script.sync()
    script.idle(10)
    script.frame_strobe()
    script.idle(200)
    script.read(ADDR_STATUS, 0)
    script.line(6, lambda channel, period: noise[channel][(period * 7) % 64])

    # core reset during a load pass that rewrites the same taps
    script.set_group("reset_during_pass")
    script.configure(cfg)
    script.apply(cfg)
    script.frame_strobe()
    script.idle(1000)
    script.read(ADDR_STATUS, STATUS_PASS_BUSY, STATUS_PASS_BUSY, FLAG_BACKGROUND)
    script.idle(500)
    script.core_reset(lambda index: (0, 0, 0))
    script.idle(30)
    script.sync()
    script.poll(ADDR_STATUS, 0, STATUS_CORE_RESET)
    script.idle(400)
    script.read(ADDR_STATUS, 0, STATUS_PASS_BUSY | STATUS_PASS_DONE | STATUS_APPLY_PENDING)
    script.line(4, lambda channel, period: noise[channel][(period * 5 + 3) % 64])
    for point in spread(16):
        script.check_tap(*point)
    script.save()


def main():
    check_bench_groups()
    CASES.mkdir(parents=True, exist_ok=True)
    gen_workload()
    gen_update()
    gen_limits()
    gen_convergence()
    gen_pass_streams()
    gen_depth()
    gen_resets()


if __name__ == "__main__":
    main()
