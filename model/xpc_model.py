#!/usr/bin/env python3
"""Bit-exact reference model of the Tejat-XPC slice, at frame and pass granularity."""

import argparse
import math
import random
import sys
from collections import Counter

CHANNELS = 4
POINTS = 64
BINS = 64
NEW = 48
OVERLAP = 16
MARGIN = 64
FRAME_SAMPLES = CHANNELS * NEW
FRAME_MODULO = 256
STEP_RESET = 8

OKAY = 0
SLVERR = 2
DECERR = 3


# Integer helpers

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def rnd(value, shift):
    # Python's >> floors, so this is round half up
    return (value + (1 << (shift - 1))) >> shift


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def pack(z):
    return ((z[0] & 0xFFFF) << 16) | (z[1] & 0xFFFF)


# Twiddles, built once with floats as the specification defines them

def _twiddle_table():
    table = []
    for t in range(POINTS):
        angle = 2.0 * math.pi * t / POINTS
        wi = sat(math.floor(32768.0 * math.cos(angle) + 0.5), 16)
        wq = sat(math.floor(-32768.0 * math.sin(angle) + 0.5), 16)
        table.append((wi, wq))
    return table


TWIDDLE = _twiddle_table()


# Transform engine

def engine(values, stats=None):
    """Radix-2^2 DIF pipeline; takes 64 engine values, returns them by bin (natural order)."""
    a = list(values)
    for level in range(3):
        length = POINTS >> (2 * level)
        half = length // 2
        quarter = length // 4
        for g in range(0, POINTS, length):
            for i in range(half):
                x, y = a[g + i], a[g + i + half]
                a[g + i] = _sat23((x[0] + y[0], x[1] + y[1]), stats, 'engine_butterfly1')
                a[g + i + half] = _sat23((x[0] - y[0], x[1] - y[1]), stats, 'engine_butterfly1')
            for h in (0, half):
                for i in range(quarter):
                    x = a[g + h + i]
                    y = a[g + h + i + quarter]
                    if h == half:
                        y = (y[1], -y[0])
                    a[g + h + i] = _sat23((rnd(x[0] + y[0], 1), rnd(x[1] + y[1], 1)),
                                          stats, 'engine_butterfly2')
                    a[g + h + i + quarter] = _sat23((rnd(x[0] - y[0], 1), rnd(x[1] - y[1], 1)),
                                                    stats, 'engine_butterfly2')
            if level < 2:
                for q in range(4):
                    r = (0, 2, 1, 3)[q]
                    for m in range(quarter):
                        w = TWIDDLE[m * r * POINTS // length]
                        p = cmul(a[g + q * quarter + m], w)
                        a[g + q * quarter + m] = _sat23((rnd(p[0], 15), rnd(p[1], 15)),
                                                        stats, 'engine_twiddle')
    # position i holds bin bitrev6(i)
    return [a[bitrev(k, 6)] for k in range(POINTS)]


def _sat23(z, stats, name):
    i, q = sat(z[0], 23), sat(z[1], 23)
    if stats is not None and (i != z[0] or q != z[1]):
        stats[name] += 1
    return (i, q)


def _sat16(z, stats, name):
    i, q = sat(z[0], 16), sat(z[1], 16)
    if stats is not None and (i != z[0] or q != z[1]):
        stats[name] += 1
    return (i, q)


def forward(block, stats=None):
    """64 samples in, 64 bins out (natural bin order)."""
    a = [(16 * x[0], 16 * x[1]) for x in block]
    out = engine(a, stats)
    return [_sat16((rnd(v[0], 4), rnd(v[1], 4)), stats, 'forward_output') for v in out]


def inverse(spectrum, stats=None):
    """64 bins in, 64 points out (natural time order), by conjugation."""
    a = [(16 * z[0], -16 * z[1]) for z in spectrum]
    out = engine(a, stats)
    return [_sat16((rnd(v[0], 4), rnd(-v[1], 4)), stats, 'inverse_output') for v in out]


# Lanes and rotator

def lane(coef, spectra, c, b, stats=None):
    acc_i = acc_q = 0
    for k in range(CHANNELS):
        p = cmul(coef[c][k][b], spectra[k][b])
        acc_i += p[0]
        acc_q += p[1]
    return _sat16((rnd(acc_i, 14), rnd(acc_q, 14)), stats, 'lane')


def rotate(value, phasor, stats=None):
    p = cmul(value, phasor)
    return _sat16((rnd(p[0], 15), rnd(p[1], 15)), stats, 'rotator')


def correct(coef, phasor, spectra, stats=None):
    """Lanes then rotator for every channel and bin of one frame."""
    out = []
    for c in range(CHANNELS):
        row = []
        for b in range(BINS):
            row.append(rotate(lane(coef, spectra, c, b, stats), phasor[c][b], stats))
        out.append(row)
    return out


def lms_delta(error, held, step):
    """One coefficient update term, round(e * conj(Xh) / 2^(16 + step))."""
    re = error[0] * held[0] + error[1] * held[1]
    im = error[1] * held[0] - error[0] * held[1]
    shift = 16 + step
    return (rnd(re, shift), rnd(im, shift))


# Lane order and loopback slots, for either lane count

def lane_step(b):
    m = b >> 1
    return 2 * m if m < 16 else 2 * (m - 16) + 1


def slot(c, b, lanes=2):
    """Cycle of the loopback slot of channel c and bin b, counted from the pass start."""
    j = lane_step(b)
    l = b & 1
    if lanes == 2:
        return 16 * j + 4 * c + 2 * l
    return 16 * (2 * j + l) + 4 * c


def pass_order(lanes=2):
    """All (channel, bin) pairs in the order in which their slots come in a pass."""
    pairs = [(c, b) for c in range(CHANNELS) for b in range(BINS)]
    return sorted(pairs, key=lambda cb: slot(cb[0], cb[1], lanes))


# Register map

def phasor_address(c, b):
    return 0x1000 + 4 * (64 * c + b)


def coef_address(c, k, b):
    return 0x4000 + 4 * (16 * b + 4 * c + k)


ID_VALUE = 0x58500100


class Action:
    """Something the AXI side does in the middle of a pass; the model fills in its results."""

    def __init__(self, kind, **fields):
        self.kind = kind
        self.fields = fields
        self.resp = OKAY
        self.values = None

    def __getattr__(self, name):
        fields = self.__dict__.get('fields', {})
        if name in fields:
            return fields[name]
        raise AttributeError(name)


class Plan:
    """Per-stream schedule keyed by the pass index within the stream."""

    def __init__(self):
        self.during = {}
        self.beats = {}
        self.reset_in_pass = None

    def add(self, p, kind, **fields):
        action = Action(kind, **fields)
        self.during.setdefault(p, []).append(action)
        if kind == 'core_reset':
            self.reset_in_pass = p
        return action

    def set_beats(self, p, beats):
        self.beats[p] = beats


class PassRecord:
    def __init__(self):
        self.adapts = False
        self.captures = False
        self.enable = False
        self.step = STEP_RESET
        self.number = 0
        self.beats = []
        self.matched = 0
        self.error_power = 0


class StreamResult:
    def __init__(self):
        self.frames = []
        self.first_number = 0
        self.n_frames = 0
        self.passes = []
        self.stopped_in_pass = None


class Slice:
    """Tables, registers and core state of one slice."""

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.period = 1024 // lanes
        self.phasor = [[None] * BINS for _ in range(CHANNELS)]
        self.coef = [[[None] * BINS for _ in range(CHANNELS)] for _ in range(CHANNELS)]
        self.stats = Counter()
        self.axi_reset()
        self.core_reset()

    # Resets

    def core_reset(self):
        self.frame_count = 0
        self.held = None
        self.held_frame = 0
        self.slips = 0

    def axi_reset(self):
        self.lms_enable = False
        self.step = STEP_RESET
        self.capture_armed = False

    # AXI side while no pass runs

    def write_phasor(self, c, b, value):
        self.phasor[c][b] = value

    def write_coef(self, c, k, b, value):
        self.coef[c][k][b] = value

    def read_phasor(self, c, b):
        return self._known(self.phasor[c][b], 'phasor', c, b)

    def read_coef(self, c, k, b):
        return self._known(self.coef[c][k][b], 'coefficient', c, k, b)

    def write_step(self, value):
        self.step = value & 0xF

    def write_ctrl(self, value):
        self.lms_enable = bool(value & 1)
        if value & 2:
            self.capture_armed = True

    def status_value(self, state=0, lms_busy=False):
        return (min(self.slips, 0xFFFF) | (state << 16) | ((1 if self.held is not None else 0) << 18)
                | ((1 if lms_busy else 0) << 19) | ((self.held_frame & 0xFF) << 24))

    def frame_value(self):
        return self.frame_count % FRAME_MODULO

    @staticmethod
    def _known(value, *where):
        if value is None:
            raise ValueError('%s %s is not known' % (where[0], where[1:]))
        return value

    def _table_snapshot(self):
        coef = [[[self._known(self.coef[c][k][b], 'coefficient', c, k, b) for b in range(BINS)]
                 for k in range(CHANNELS)] for c in range(CHANNELS)]
        phasor = [[self._known(self.phasor[c][b], 'phasor', c, b) for b in range(BINS)]
                  for c in range(CHANNELS)]
        return coef, phasor

    # Streams

    @staticmethod
    def frames_of(channels, flush):
        lengths = [len(ch) for ch in channels]
        frames = max((n + NEW - 1) // NEW for n in lengths)
        if not flush and any(n != NEW * frames for n in lengths):
            raise ValueError('a stream without flush must end on a whole frame in every channel')
        return frames

    def run_stream(self, channels, flush=False, plan=None):
        """Runs one stream from smp_start to its end (or to a core reset) and returns its results."""
        plan = plan or Plan()
        n_frames = self.frames_of(channels, flush)
        padded = [list(ch) + [(0, 0)] * (NEW * n_frames - len(ch)) for ch in channels]
        result = StreamResult()
        result.first_number = self.frame_count % FRAME_MODULO
        result.n_frames = n_frames
        pending_phasor = []

        for n in range(n_frames):
            if plan.reset_in_pass is not None and n > plan.reset_in_pass:
                break
            record = PassRecord()
            record.number = (self.frame_count + n) % FRAME_MODULO

            # pass start: registers, phasor commits, capture arm
            for (c, b, v) in pending_phasor:
                self.phasor[c][b] = v
            pending_phasor = []
            record.enable = self.lms_enable
            record.step = self.step
            record.captures = self.capture_armed
            self.capture_armed = False
            record.adapts = record.enable and self.held is not None and not record.captures

            spectra = []
            for c in range(CHANNELS):
                block = [padded[c][i] if i >= 0 else (0, 0) for i in range(NEW * n - OVERLAP, NEW * n + NEW)]
                spectra.append(forward(block, self.stats))
            coef, phasor = self._table_snapshot()
            corrected = correct(coef, phasor, spectra, self.stats)

            if record.captures:
                self.held = [list(row) for row in spectra]
                self.held_frame = record.number

            # loopback beats at their slots
            beats = plan.beats.get(n, [])
            if callable(beats):
                beats = beats(self, n, coef, phasor, spectra)
            record.beats = list(beats)
            touched = set()
            last_slot = -1
            for (c, b, tag, data) in record.beats:
                s = slot(c, b, self.lanes)
                if s <= last_slot:
                    raise ValueError('loopback beats of pass %d are not in slot order' % n)
                last_slot = s
                if not (record.adapts and tag == self.held_frame):
                    self.stats['beat_dropped'] += 1
                    continue
                record.matched += 1
                self.stats['beat_used'] += 1
                held = self.held
                error = (held[c][b][0] - data[0], held[c][b][1] - data[1])
                record.error_power += error[0] ** 2 + error[1] ** 2
                touched.add((c, b))
                for k in range(CHANNELS):
                    delta = lms_delta(error, held[k][b], record.step)
                    old = coef[c][k][b]
                    new = _sat16((old[0] + delta[0], old[1] + delta[1]), self.stats, 'lms')
                    self.coef[c][k][b] = new

            # AXI actions taken in the middle of this pass
            pending_coef = []
            reads = []
            stopped = False
            for action in plan.during.get(n, []):
                kind = action.kind
                if kind == 'ctrl':
                    self.write_ctrl(action.value)
                elif kind == 'step':
                    self.write_step(action.value)
                elif kind == 'phasor':
                    pending_phasor.append((action.c, action.b, action.value))
                elif kind == 'coef':
                    if record.adapts:
                        action.resp = SLVERR
                    else:
                        pending_coef.append((action.c, action.k, action.b, action.value))
                elif kind == 'coef_read':
                    reads.append(action)
                elif kind == 'phasor_read':
                    committed = self.phasor[action.c][action.b]
                    newest = committed
                    for (c, b, v) in pending_phasor:
                        if (c, b) == (action.c, action.b):
                            newest = v
                    action.values = (committed, newest)
                elif kind == 'status':
                    action.values = dict(held_valid=self.held is not None, held_frame=self.held_frame,
                                         adapts=record.adapts, slips=self.slips)
                elif kind == 'axi_reset':
                    self.axi_reset()
                elif kind == 'core_reset':
                    stopped = True
                elif kind == 'note':
                    pass
                else:
                    raise ValueError('unknown action ' + kind)

            if stopped:
                # updates of this pass and writes not yet committed may or may not have landed
                for (c, b) in touched:
                    for k in range(CHANNELS):
                        self.coef[c][k][b] = None
                for (c, b, v) in pending_phasor:
                    self.phasor[c][b] = None
                for (c, k, b, v) in pending_coef:
                    self.coef[c][k][b] = None
                result.passes.append(record)
                result.stopped_in_pass = n
                self.core_reset()
                return result

            # end of pass: coefficient writes land, then reads see the two passes around them
            for (c, k, b, v) in pending_coef:
                self.coef[c][k][b] = v
            for action in reads:
                action.values = (coef[action.c][action.k][action.b], self.coef[action.c][action.k][action.b])

            result.passes.append(record)
            result.frames.append(self._output(corrected))

        # phasor writes taken in the last pass are committed once no pass runs
        for (c, b, v) in pending_phasor:
            self.phasor[c][b] = v
        self.frame_count += n_frames
        return result

    def _output(self, corrected):
        points = [inverse(corrected[c], self.stats) for c in range(CHANNELS)]
        out = []
        for p in range(OVERLAP, POINTS):
            for c in range(CHANNELS):
                out.append(points[c][p])
        return out


# Channel simulation for loopback data

def measure(coef, phasor, held, crosstalk, skew, c, b, stats=None):
    """What the capture path would measure for bin b of channel c if the held frame were sent now."""
    z = []
    for ch in range(CHANNELS):
        z.append(rotate(lane(coef, held, ch, b), phasor[ch][b]))
    acc_i = acc_q = 0
    for k in range(CHANNELS):
        p = cmul(crosstalk[c][k][b], rotate(z[k], skew[k][b]))
        acc_i += p[0]
        acc_q += p[1]
    return (sat(rnd(acc_i, 14), 16), sat(rnd(acc_q, 14), 16))


# Self checks

def _random_block(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(POINTS)]


def check_engine_against_dft(rng):
    worst = 0.0
    for _ in range(20):
        x = _random_block(rng, 8000)
        got = forward(x)
        for k in range(BINS):
            acc = 0j
            for n in range(POINTS):
                acc += complex(*x[n]) * complex(math.cos(2 * math.pi * k * n / 64), -math.sin(2 * math.pi * k * n / 64))
            ref = acc / 8
            worst = max(worst, abs(complex(*got[k]) - ref))
    return worst


def check_round_trip(rng):
    worst = 0
    for _ in range(50):
        x = _random_block(rng, 8000)
        y = inverse(forward(x))
        worst = max(worst, max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(x, y)))
    return worst


def identity_tables(model):
    for c in range(CHANNELS):
        for b in range(BINS):
            model.write_phasor(c, b, (32767, 0))
            for k in range(CHANNELS):
                model.write_coef(c, k, b, (16384, 0) if k == c else (0, 0))


def check_identity_stage(rng):
    """Lanes and rotator alone, identity matrix and unit phasors: Z equals X within one LSB."""
    model = Slice()
    identity_tables(model)
    coef, phasor = model._table_snapshot()
    worst = 0
    for _ in range(20):
        spectra = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(BINS)]
                   for _ in range(CHANNELS)]
        out = correct(coef, phasor, spectra)
        for c in range(CHANNELS):
            for b in range(BINS):
                worst = max(worst, abs(out[c][b][0] - spectra[c][b][0]), abs(out[c][b][1] - spectra[c][b][1]))
    return worst


def check_identity_stream(rng):
    model = Slice()
    identity_tables(model)
    frames = 5
    channels = [[(rng.randint(-8000, 8000), rng.randint(-8000, 8000)) for _ in range(NEW * frames)]
                for _ in range(CHANNELS)]
    result = model.run_stream(channels)
    worst = 0
    for n, frame in enumerate(result.frames):
        for i, value in enumerate(frame):
            p, c = divmod(i, CHANNELS)
            ref = channels[c][NEW * n + p]
            worst = max(worst, abs(value[0] - ref[0]), abs(value[1] - ref[1]))
    return worst


def check_delay_phasor(rng):
    """A phasor ramp of whole samples delays the stream; overlap-save makes it linear."""
    model = Slice()
    identity_tables(model)
    delay = 3
    for c in range(CHANNELS):
        for b in range(BINS):
            model.write_phasor(c, b, TWIDDLE[(b * delay) % POINTS])
    frames = 4
    channels = [[(rng.randint(-8000, 8000), rng.randint(-8000, 8000)) for _ in range(NEW * frames)]
                for _ in range(CHANNELS)]
    result = model.run_stream(channels)
    worst = 0
    for n, frame in enumerate(result.frames):
        for i, value in enumerate(frame):
            p, c = divmod(i, CHANNELS)
            t = NEW * n + p - delay
            ref = channels[c][t] if t >= 0 else (0, 0)
            worst = max(worst, abs(value[0] - ref[0]), abs(value[1] - ref[1]))
    return worst


def random_crosstalk(rng, spread):
    table = [[[None] * BINS for _ in range(CHANNELS)] for _ in range(CHANNELS)]
    for c in range(CHANNELS):
        for k in range(CHANNELS):
            for b in range(BINS):
                base = 16384 if c == k else 0
                table[c][k][b] = (base + rng.randint(-spread, spread), rng.randint(-spread, spread))
    return table


def check_lms_convergence(rng, step=0, passes=30):
    model = Slice()
    identity_tables(model)
    crosstalk = random_crosstalk(rng, 1200)
    skew = [[(32767, 0)] * BINS for _ in range(CHANNELS)]
    frames = passes
    channels = [[(rng.randint(-8000, 8000), rng.randint(-8000, 8000)) for _ in range(NEW * frames)]
                for _ in range(CHANNELS)]
    plan = Plan()
    plan.add(0, 'ctrl', value=2)
    plan.add(0, 'step', value=step)
    plan.add(1, 'ctrl', value=1)

    def beats(model_, p, coef, phasor, spectra):
        out = []
        for (c, b) in pass_order(model_.lanes):
            out.append((c, b, model_.held_frame, measure(coef, phasor, model_.held, crosstalk, skew, c, b)))
        return out

    for p in range(2, frames):
        plan.set_beats(p, beats)
    result = model.run_stream(channels, plan=plan)
    powers = [r.error_power for r in result.passes if r.adapts]
    return powers


def selftest():
    rng = random.Random(7)
    failures = 0

    def report(name, ok, detail):
        nonlocal failures
        print('%-34s %s  %s' % (name, 'ok' if ok else 'FAILED', detail))
        if not ok:
            failures += 1

    worst = check_engine_against_dft(rng)
    report('forward transform against DFT/8', worst < 2.0, 'worst error %.2f LSB' % worst)
    worst = check_round_trip(rng)
    report('forward then inverse', worst <= 3, 'worst error %d LSB' % worst)
    worst = check_identity_stage(rng)
    report('identity lanes and rotator', worst <= 1, 'worst error %d LSB' % worst)
    worst = check_identity_stream(rng)
    report('identity stream end to end', worst <= 2, 'worst error %d LSB' % worst)
    worst = check_delay_phasor(rng)
    report('phasor ramp as a 3-sample delay', worst <= 2, 'worst error %d LSB' % worst)
    powers = check_lms_convergence(rng)
    gain = 10 * math.log10(powers[0] / max(powers[-1], 1))
    report('LMS convergence, step 0', gain > 20, 'error power %.3g to %.3g (%.1f dB)'
           % (powers[0], powers[-1], gain))
    print('%d checks failed' % failures)
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description='Tejat-XPC slice reference model')
    sub = parser.add_subparsers(dest='command', required=True)
    sub.add_parser('selftest', help='run the property checks')
    fft = sub.add_parser('forward', help='forward transform of 64 I,Q pairs read from stdin')
    fft.add_argument('--inverse', action='store_true', help='inverse transform instead')
    args = parser.parse_args(argv)
    if args.command == 'selftest':
        return 1 if selftest() else 0
    values = [tuple(int(v) for v in line.replace(',', ' ').split()) for line in sys.stdin if line.strip()]
    if len(values) != POINTS:
        parser.error('need 64 lines of "I Q"')
    out = inverse(values) if args.inverse else forward(values)
    for v in out:
        print(v[0], v[1])
    return 0


if __name__ == '__main__':
    sys.exit(main())
