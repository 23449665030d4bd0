# Rigging-ULC reference model

import cmath
import math
from dataclasses import dataclass, field

ETHERTYPE_ECPRI = 0xAEFE
ETHERTYPE_VLAN = 0x8100
POSITION_MODULUS = 8192
ANGLE_BITS = 18
SUBCARRIER_SPACING = 30e3
RUS = 8


# Integer arithmetic

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# Frames

@dataclass
class Message:
    antenna: int
    frame_id: int
    subframe: int
    slot: int
    symbol: int
    start_prb: int
    num_prb: int
    section_id: int
    pcid: int
    seq: int
    exponents: list
    mantissas: list
    samples: list

    @property
    def sym(self):
        return ((self.frame_id * 10 + self.subframe) * 2 + self.slot) * 14 + self.symbol

    @property
    def slot_number(self):
        return (self.frame_id * 10 + self.subframe) * 2 + self.slot

    @property
    def ns(self):
        return 2 * self.subframe + self.slot


@dataclass
class HeaderError:
    reason: str
    reasons: list = field(default_factory=list)


def _flatten_pairs(iq_mantissas, num_prb):
    if len(iq_mantissas) == num_prb and num_prb and len(iq_mantissas[0]) == 12 \
            and not isinstance(iq_mantissas[0][0], int):
        return [pair for prb in iq_mantissas for pair in prb]
    return list(iq_mantissas)


def pack_prb(exponent, pairs):
    word = 0
    for i, q in pairs:
        word = (word << 9) | (i & 0x1FF)
        word = (word << 9) | (q & 0x1FF)
    return bytes([exponent & 0xFF]) + word.to_bytes(27, "big")


def unpack_prb(data):
    word = int.from_bytes(data[1:28], "big")
    values = []
    for n in range(24):
        raw = (word >> (9 * (23 - n))) & 0x1FF
        values.append(raw - 512 if raw & 0x100 else raw)
    return data[0] & 0x0F, [(values[2 * n], values[2 * n + 1]) for n in range(12)]


def build_uplane_frame(antenna, frame_id, subframe, slot, symbol, start_prb, iq_mantissas,
                       exponents, vlan=None, pcid_high=0, seq=0, **fields):
    """Build one U-plane frame (no FCS) from 9-bit mantissas and per-PRB exponents.

    Keyword fields override header values to make bad frames: dst_mac, src_mac, ethertype,
    ecpri_revision, concatenation, message_type, payload_size, data_direction,
    payload_version, filter_index, section_id, rb, sym_inc, num_prb, ud_iq_width,
    ud_comp_meth, reserved, extra (bytes appended), truncate (bytes removed).
    """
    unknown = set(fields) - {
        "dst_mac", "src_mac", "ethertype", "ecpri_revision", "concatenation", "message_type",
        "payload_size", "data_direction", "payload_version", "filter_index", "section_id", "rb",
        "sym_inc", "num_prb", "ud_iq_width", "ud_comp_meth", "reserved", "extra", "truncate"}
    if unknown:
        raise TypeError(f"unknown frame fields {sorted(unknown)}")
    prbs = len(exponents)
    pairs = _flatten_pairs(iq_mantissas, prbs)
    if len(pairs) != 12 * prbs:
        raise ValueError("need 12 mantissa pairs per exponent")
    num_prb = fields.get("num_prb", prbs)

    # Ethernet header
    frame = bytearray(fields.get("dst_mac", bytes.fromhex("02000000aa01")))
    frame += fields.get("src_mac", bytes.fromhex("02000000bb%02x" % (antenna & 0xFF)))
    if vlan is not None:
        frame += ETHERTYPE_VLAN.to_bytes(2, "big") + (vlan & 0xFFFF).to_bytes(2, "big")
    frame += fields.get("ethertype", ETHERTYPE_ECPRI).to_bytes(2, "big")

    # eCPRI common header
    revision = fields.get("ecpri_revision", 1)
    frame.append(((revision & 0xF) << 4) | (fields.get("concatenation", 0) & 1))
    frame.append(fields.get("message_type", 0) & 0xFF)
    payload_size = fields.get("payload_size", 14 + 28 * num_prb)
    frame += (payload_size & 0xFFFF).to_bytes(2, "big")
    frame += ((((pcid_high & 0xFFF) << 4) | (antenna & 0xF))).to_bytes(2, "big")
    frame += (seq & 0xFFFF).to_bytes(2, "big")

    # Application and section headers
    frame.append(((fields.get("data_direction", 0) & 1) << 7)
                 | ((fields.get("payload_version", 1) & 7) << 4)
                 | (fields.get("filter_index", 0) & 0xF))
    frame.append(frame_id & 0xFF)
    frame.append(((subframe & 0xF) << 4) | ((slot >> 2) & 0xF))
    frame.append(((slot & 3) << 6) | (symbol & 0x3F))
    section = ((fields.get("section_id", 0) & 0xFFF) << 4) | ((fields.get("rb", 0) & 1) << 3) \
        | ((fields.get("sym_inc", 0) & 1) << 2) | ((start_prb >> 8) & 3)
    frame += section.to_bytes(2, "big")
    frame.append(start_prb & 0xFF)
    frame.append(num_prb & 0xFF)
    frame.append(((fields.get("ud_iq_width", 9) & 0xF) << 4) | (fields.get("ud_comp_meth", 1) & 0xF))
    frame.append(fields.get("reserved", 0) & 0xFF)

    # PRB payload
    for n in range(prbs):
        frame += pack_prb(exponents[n], pairs[12 * n:12 * n + 12])
    frame += fields.get("extra", b"")
    truncate = fields.get("truncate", 0)
    if truncate:
        del frame[-truncate:]
    return bytes(frame)


def frame_to_beats(frame, tuser=False):
    """Split a frame into 64-bit stream beats (tdata, tkeep, tlast, tuser), byte 0 in bits 7:0."""
    beats = []
    for offset in range(0, len(frame), 8):
        chunk = frame[offset:offset + 8]
        last = offset + 8 >= len(frame)
        beats.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, last,
                      bool(tuser) and last))
    return beats


def parse_frame(frame, width):
    """Apply every header check; return a Message or a HeaderError naming the failed checks."""
    frame = bytes(frame)
    reasons = []
    base = 4 if len(frame) >= 14 and int.from_bytes(frame[12:14], "big") == ETHERTYPE_VLAN else 0
    if len(frame) < base + 32:
        return HeaderError("length", ["length"])

    def byte(offset):
        return frame[base + offset]

    def word(offset):
        return int.from_bytes(frame[base + offset:base + offset + 2], "big")

    # Ethernet and eCPRI
    if word(12) != ETHERTYPE_ECPRI:
        reasons.append("ethertype")
    if byte(14) >> 4 != 1:
        reasons.append("ecpri_revision")
    if byte(14) & 1:
        reasons.append("concatenation")
    if byte(15) != 0:
        reasons.append("message_type")
    num_prb = byte(29)
    if word(16) != 14 + 28 * num_prb:
        reasons.append("payload_size")
    pcid = word(18)
    antenna = pcid & 0xF
    if antenna > 1:
        reasons.append("antenna")

    # O-RAN application header
    if byte(22) >> 7:
        reasons.append("data_direction")
    if (byte(22) >> 4) & 7 != 1:
        reasons.append("payload_version")
    frame_id = byte(23)
    subframe = byte(24) >> 4
    slot = ((byte(24) & 0xF) << 2) | (byte(25) >> 6)
    symbol = byte(25) & 0x3F
    if subframe > 9:
        reasons.append("subframe")
    if slot > 1:
        reasons.append("slot")
    if symbol > 13:
        reasons.append("symbol")

    # Section header
    section = word(26)
    if (section >> 3) & 1:
        reasons.append("rb")
    if (section >> 2) & 1:
        reasons.append("sym_inc")
    start_prb = ((section & 3) << 8) | byte(28)
    if not 1 <= num_prb <= 8:
        reasons.append("num_prb")
    if byte(30) >> 4 != 9:
        reasons.append("ud_iq_width")
    if byte(30) & 0xF != 1:
        reasons.append("ud_comp_meth")
    if start_prb + num_prb > width:
        reasons.append("prb_range")
    if len(frame) != base + 32 + 28 * num_prb:
        reasons.append("length")

    # PRBs present in the frame
    exponents, mantissas, samples = [], [], []
    for n in range(min(num_prb, (len(frame) - base - 32) // 28)):
        exponent, pairs = unpack_prb(frame[base + 32 + 28 * n:base + 60 + 28 * n])
        if exponent > 7 and "exponent" not in reasons:
            reasons.append("exponent")
        exponents.append(exponent)
        mantissas.extend(pairs)
        samples.extend(bfp_expand(exponent, pairs))
    if reasons:
        return HeaderError(reasons[0], reasons)
    return Message(antenna, frame_id, subframe, slot, symbol, start_prb, num_prb, section >> 4,
                   pcid, word(20), exponents, mantissas, samples)


# Block floating point

def bfp_compress(samples16):
    """Compress 12 (i, q) samples to (exponent, mantissas) with the smallest exponent that fits.

    Mantissas are rounded to nearest with halves towards plus infinity. Only at exponent 7
    can a value still overflow 9 bits, and it is clipped there.
    """
    values = [v for pair in samples16 for v in pair]
    for exponent in range(8):
        rounding = (1 << (exponent - 1)) if exponent else 0
        scaled = [(v + rounding) >> exponent for v in values]
        if all(-256 <= v <= 255 for v in scaled) or exponent == 7:
            scaled = [sat(v, 9) for v in scaled]
            return exponent, [(scaled[2 * n], scaled[2 * n + 1]) for n in range(len(samples16))]


def bfp_expand(exponent, mantissas):
    return [(i << exponent, q << exponent) for i, q in mantissas]


# Positions

def absolute_symbol(frame_id, subframe, slot, symbol):
    return ((frame_id * 10 + subframe) * 2 + slot) * 14 + symbol


def running_position(sym_abs, width, k):
    return ((sym_abs % 2048) * 12 * width + k) % POSITION_MODULUS


# Gold sequence

_gold_cache = {}


def gold_bits(c_init_value, start, count):
    """Bits c(start) to c(start + count - 1) of the TS 38.211 section 5.2.1 sequence."""
    length = start + count
    cached = _gold_cache.get(c_init_value)
    if cached is None or len(cached) < length:
        total = length + 1600
        x1 = [1] + [0] * 30
        x2 = [(c_init_value >> i) & 1 for i in range(31)]
        for n in range(total - 31):
            x1.append(x1[n + 3] ^ x1[n])
            x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
        cached = [x1[n + 1600] ^ x2[n + 1600] for n in range(length)]
        if len(_gold_cache) > 512:
            _gold_cache.clear()
        _gold_cache[c_init_value] = cached
    return cached[start:length]


def c_init(ns, symbol_id, nid, nscid):
    return ((1 << 17) * (14 * ns + symbol_id + 1) * (2 * nid + 1) + 2 * nid + nscid) % (1 << 31)


# Angle and trigonometry

CORDIC_STEPS = [round_half_away(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]


def cordic_angle(x, y):
    """Angle of (x, y) in units of 2 pi / 2**16, as an unsigned 16-bit value."""
    shift = max(0, max(abs(x), abs(y)).bit_length() - 15)
    x >>= shift
    y >>= shift
    if x < 0:
        x, y, angle = -x, -y, 32768
    else:
        angle = 0
    for i in range(16):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + CORDIC_STEPS[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - CORDIC_STEPS[i]
    return angle % 65536


TRIG_TABLE = [(round_half_away(32767 * math.cos(2 * math.pi * idx / 1024)),
               round_half_away(32767 * math.sin(2 * math.pi * idx / 1024))) for idx in range(1024)]


def trig_table(idx):
    """(C, S') for a 10-bit table index."""
    return TRIG_TABLE[idx & 1023]


def derotate(xr, xi, theta):
    cosine, sine = TRIG_TABLE[(theta % (1 << ANGLE_BITS)) >> 8]
    yr = sat((xr * cosine + xi * sine + (1 << 14)) >> 15, 16)
    yi = sat((xi * cosine - xr * sine + (1 << 14)) >> 15, 16)
    return yr, yi


def strip_pilot(yr, yi, a, b):
    sa = 1 - 2 * a
    sb = 1 - 2 * b
    return sa * yr + sb * yi, sa * yi - sb * yr


def signed16(angle):
    return angle - 65536 if angle >= 32768 else angle


PHASE_PRBS = 6


def phase_prbs_of(width):
    """(first PRB, PRB count) of the pilots that give the phase: the middle six PRBs."""
    if width < PHASE_PRBS:
        return 0, width
    return (width - PHASE_PRBS) // 2, PHASE_PRBS


# Partition

class PartitionModel:
    """One RU-port partition: header checks, derotation, estimate and alignment writes.

    message() takes the partition's frames in arrival order and returns the samples it
    writes to the alignment buffers as (position, antenna, i, q), gap zeros included.
    """

    def __init__(self, width, dmrs_mask=0x0004, delta=0, nscid=0, nid=0, est_enable=True):
        self.width = width
        self.subcarriers = 12 * width
        self.dmrs_mask = dmrs_mask
        self.delta = delta
        self.nscid = nscid
        self.nid = nid
        self.est_enable = est_enable
        self.phi = 0
        self.slope = 0
        self.counters = dict(frames_ok=0, frames_errored=0, header_errors=0, late_messages=0,
                             gap_positions=0, estimates=0, estimates_skipped=0, waiting_drops=0)
        self.estimate_log = []
        self.pending = None
        self.stop()

    # Alignment state

    def stop(self):
        self.start_position = None
        self.read_index = None
        self.expected = [None, None]
        self.next_index = [0, 0]
        self.written = [{}, {}]

    def start(self, start_position):
        self.stop()
        self.start_position = start_position % POSITION_MODULUS
        self.expected = [self.start_position, self.start_position]

    def set_read_index(self, read_index):
        """Tell the partition how far the top has read, counted in positions from the start.

        Without it only the expected position decides that a message is late, as with a top
        that reads every position as soon as all partitions hold it.
        """
        self.read_index = read_index

    @property
    def read_position(self):
        if self.start_position is None:
            return None
        return (self.start_position + (self.read_index or 0)) % POSITION_MODULUS

    # Frames in arrival order

    def message(self, msg, frame_ok=True):
        if isinstance(msg, (bytes, bytearray)):
            msg = parse_frame(msg, self.width)
        if isinstance(msg, HeaderError):
            self.counters["header_errors"] += 1
            return []
        self.counters["frames_ok" if frame_ok else "frames_errored"] += 1

        # Close a DMRS symbol left incomplete
        if self.pending is not None and self.pending["sym"] != msg.sym:
            self._skip()

        # Derotate with the estimate in force
        first = 12 * msg.start_prb
        derotated = [derotate(xr, xi, self.phi + self.slope * (first + n))
                     for n, (xr, xi) in enumerate(msg.samples)]

        if self.est_enable and (self.dmrs_mask >> msg.symbol) & 1:
            self._collect(msg, derotated, frame_ok)
        return self._write(msg, derotated)

    def flush(self):
        if self.pending is not None:
            self._skip()

    # Estimate

    def _skip(self):
        self.counters["estimates_skipped"] += 1
        self.pending = None

    def _collect(self, msg, derotated, frame_ok):
        if self.pending is None:
            bits = gold_bits(c_init(msg.ns, msg.symbol, self.nid, self.nscid), 0, self.subcarriers)
            self.pending = dict(sym=msg.sym, bits=bits, pilots=[{}, {}], prbs=[set(), set()])
        if not frame_ok:
            return
        pending = self.pending
        pilots = pending["pilots"][msg.antenna]
        bits = pending["bits"]
        first = 12 * msg.start_prb
        for n, (yr, yi) in enumerate(derotated):
            k = first + n
            if k >= self.delta and (k - self.delta) % 2 == 0:
                m = (k - self.delta) // 2
                pilots[m] = strip_pilot(yr, yi, bits[2 * m], bits[2 * m + 1])
        pending["prbs"][msg.antenna].update(range(msg.start_prb, msg.start_prb + msg.num_prb))
        if all(len(prbs) == self.width for prbs in pending["prbs"]):
            self._update(pending)
            self.pending = None

    def _update(self, pending):
        z0r = z0i = z1r = z1i = 0
        count = 6 * self.width
        phase_first, phase_prbs = phase_prbs_of(self.width)
        phase_pilots = range(6 * phase_first, 6 * (phase_first + phase_prbs))
        for pilots in pending["pilots"]:
            for m in range(count):
                hr, hi = pilots[m]
                if m in phase_pilots:
                    z0r += hr
                    z0i += hi
                if m + 2 < count:
                    nr, ni = pilots[m + 2]
                    z1r += nr * hr + ni * hi
                    z1i += ni * hr - nr * hi
        z0r, z0i = wrap_signed(z0r, 32), wrap_signed(z0i, 32)
        z1r, z1i = wrap_signed(z1r, 48), wrap_signed(z1i, 48)

        d = signed16(cordic_angle(z1r, z1i))
        p = cordic_angle(z0r, z0i)
        kc = 12 * phase_first + 6 * phase_prbs - 1 + self.delta
        modulus = 1 << ANGLE_BITS
        self.slope = (self.slope + d) % modulus
        self.phi = (self.phi + 4 * p - d * kc) % modulus
        self.counters["estimates"] += 1
        self.estimate_log.append(dict(sym=pending["sym"], z0=(z0r, z0i), z1=(z1r, z1i), d=d, p=p,
                                      phi=self.phi, slope=self.slope))

    # Alignment writes

    def _write(self, msg, derotated):
        if self.start_position is None:
            self.counters["waiting_drops"] += 1
            return []
        antenna = msg.antenna
        position = running_position(msg.sym, self.width, 12 * msg.start_prb)
        expected = self.expected[antenna]
        gap = (position - expected) % POSITION_MODULUS
        if gap >= 4096:
            gap -= POSITION_MODULUS
        index = self.next_index[antenna]
        if gap < 0 or (self.read_index is not None and index + gap < self.read_index):
            self.counters["late_messages"] += 1
            return []

        writes = []
        for n in range(gap):
            writes.append(((expected + n) % POSITION_MODULUS, antenna, 0, 0))
        self.counters["gap_positions"] += gap
        for n, (yr, yi) in enumerate(derotated):
            writes.append(((position + n) % POSITION_MODULUS, antenna, yr, yi))

        store = self.written[antenna]
        for n, (_, _, i, q) in enumerate(writes):
            store[index + n] = (i, q)
        self.next_index[antenna] = index + len(writes)
        self.expected[antenna] = (position + len(derotated)) % POSITION_MODULUS
        return writes


# Weights

def weight_groups(width):
    return (width + 5) // 6


def _complex_int(value):
    if isinstance(value, complex):
        return int(value.real), int(value.imag)
    if isinstance(value, int):
        return value, 0
    return int(value[0]), int(value[1])


def pack_weight_beat(weight):
    """weight[layer][antenna] -> 128-bit beat."""
    beat = 0
    for slot_index, (layer, antenna) in enumerate([(0, 0), (0, 1), (1, 0), (1, 1)]):
        re, im = _complex_int(weight[layer][antenna])
        beat |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * slot_index)
    return beat


def unpack_weight_beat(beat):
    weight = [[None, None], [None, None]]
    for slot_index, (layer, antenna) in enumerate([(0, 0), (0, 1), (1, 0), (1, 1)]):
        part = beat >> (32 * slot_index)
        weight[layer][antenna] = (wrap_signed(part, 16), wrap_signed(part >> 16, 16))
    return weight


def build_weight_block(slot, weights, width):
    """Beats (tdata, tlast) of the weight block for one slot, weights[ru][group][layer][antenna]."""
    groups = weight_groups(width)
    beats = [slot & 0xFF]
    zero = [[0, 0], [0, 0]]
    for ru in range(RUS):
        for group in range(groups):
            ru_weights = weights[ru] if ru < len(weights) else None
            beats.append(pack_weight_beat(ru_weights[group] if ru_weights else zero))
    return [(beat, n == len(beats) - 1) for n, beat in enumerate(beats)]


def parse_weight_block(beats, width):
    """(slot tag, weights[ru][group][layer][antenna] as (re, im)), or None for a bad length."""
    data = [beat[0] if isinstance(beat, tuple) else beat for beat in beats]
    groups = weight_groups(width)
    if len(data) != 1 + RUS * groups:
        return None
    weights = [[unpack_weight_beat(data[1 + ru * groups + group]) for group in range(groups)]
               for ru in range(RUS)]
    return data[0] & 0xFF, weights


def _slot_weights(weights, slot, width):
    """Weights for a slot as read from its bank, and whether the bank holds that slot.

    weights maps absolute slot numbers to weights[ru][group][layer][antenna] or to the
    beats of a weight block. A block of the wrong length or with another slot tag leaves
    the bank without the slot's weights. A missing slot is read with the latest earlier
    slot of the same bank, or with zeros when that bank was never written.
    """
    groups = weight_groups(width)
    zero_ru = [[[(0, 0), (0, 0)], [(0, 0), (0, 0)]] for _ in range(groups)]

    def normalize(entry, own_slot):
        first = entry[0] if entry else None
        if isinstance(first, int) or (isinstance(first, tuple) and len(first) == 2
                                      and isinstance(first[1], bool)):
            parsed = parse_weight_block(entry, width)
            if parsed is None:
                return None
            return parsed[1], parsed[0] == own_slot % 256
        rus = [[[[_complex_int(w) for w in layer] for layer in group] for group in ru]
               if ru is not None else zero_ru for ru in entry]
        return rus + [zero_ru] * (RUS - len(rus)), True

    if slot in weights:
        found = normalize(weights[slot], slot)
        if found is not None:
            return found
    for key in sorted((key for key in weights if key < slot and (key - slot) % 2 == 0),
                      reverse=True):
        found = normalize(weights[key], key)
        if found is not None:
            return found[0], False
    return [zero_ru] * RUS, False


# Alignment and top

def _written_by_index(source, start_position):
    if isinstance(source, PartitionModel):
        return source.written
    written = [{}, {}]
    last_index = [None, None]
    last_position = [None, None]
    for position, antenna, i, q in source:
        if last_index[antenna] is None:
            index = (position - start_position) % POSITION_MODULUS
        else:
            index = last_index[antenna] + (position - last_position[antenna]) % POSITION_MODULUS
        written[antenna][index] = (i, q)
        last_index[antenna] = index
        last_position[antenna] = position
    return written


def combine_output(written, start_position, start_sym, width, enabled_mask, weights, out_shift=3,
                   timed_out=None, count=None):
    """Expected output beats (cmb_tdata, cmb_tlast, cmb_tuser) from the start position on.

    written: per partition a PartitionModel, a list of (position, antenna, i, q) in write
    order, or None. weights: {slot: weights[ru][group][layer][antenna] or weight block beats}.
    timed_out: {partition: set of beat indices counted from the start}. Output stops at the
    first beat that some enabled partition, not timed out there, has not written, or at count.
    """
    subcarriers = 12 * width
    timed_out = timed_out or {}
    enabled = [p for p in range(RUS) if (enabled_mask >> p) & 1]

    # No read is launched while no partition is enabled
    if not enabled:
        return []
    stores = {p: _written_by_index(written[p], start_position) if written[p] is not None
              else [{}, {}] for p in enabled}
    beats = []
    slot_cache = {}
    n = 0
    while count is None or n < count:
        sym = start_sym + n // subcarriers
        k = n % subcarriers
        slot = sym // 14

        # Wait for every partition that is in
        active = [p for p in enabled if n not in timed_out.get(p, ())]
        if any(n not in stores[p][0] or n not in stores[p][1] for p in active):
            break
        if not active and not any(n in stores[p][0] for p in enabled):
            break

        if slot not in slot_cache:
            slot_cache.clear()
            slot_cache[slot] = _slot_weights(weights, slot, width)
        slot_weight, own = slot_cache[slot]

        sums = [[0, 0], [0, 0]]
        for p in active:
            x0r, x0i = stores[p][0][n]
            x1r, x1i = stores[p][1][n]
            group_weight = slot_weight[p][k // 72]
            for layer in range(2):
                w0r, w0i = group_weight[layer][0]
                w1r, w1i = group_weight[layer][1]
                pr = w0r * x0r - w0i * x0i + w1r * x1r - w1i * x1i
                pi = w0r * x0i + w0i * x0r + w1r * x1i + w1i * x1r
                sums[layer][0] += sat((pr + (1 << 14)) >> 15, 18)
                sums[layer][1] += sat((pi + (1 << 14)) >> 15, 18)

        rounding = (1 << (out_shift - 1)) if out_shift else 0
        fields = [sat((value + rounding) >> out_shift, 16) for layer in sums for value in layer]
        tdata = 0
        for n_field, value in enumerate(fields):
            tdata |= (value & 0xFFFF) << (16 * n_field)
        tuser = (not own) or len(active) != len(enabled)
        beats.append((tdata, k == subcarriers - 1, tuser))
        n += 1
    return beats


def decode_output(tdata):
    """(layer 0 I, layer 0 Q, layer 1 I, layer 1 Q) of a cmb_tdata value."""
    return tuple(wrap_signed(tdata >> (16 * n), 16) for n in range(4))


class UlcModel:
    """Eight partitions and the top, fed with frames in arrival order across all ports."""

    def __init__(self, width, enabled_mask=0xFF, out_shift=3, partition_config=None):
        self.width = width
        self.enabled_mask = enabled_mask
        self.out_shift = out_shift
        configs = partition_config if isinstance(partition_config, list) \
            else [partition_config or {}] * RUS
        self.partitions = [PartitionModel(width, **config) for config in configs]
        self.resync()

    def config_reset(self):
        """Top configuration registers back to their reset values, as a configuration reset.

        The width in use stays until the next resynchronization. With the enable mask at 0,
        output() then gives no beats; those of reads launched before the reset are not modelled.
        """
        self.enabled_mask = 0
        self.out_shift = 3

    def resync(self):
        self.start_position = None
        self.start_sym = None
        for partition in self.partitions:
            partition.stop()

    def frame(self, partition, frame, frame_ok=True):
        msg = parse_frame(frame, self.width) if isinstance(frame, (bytes, bytearray)) else frame

        # Take the first slot start at an enabled port as the read position
        if self.start_position is None and isinstance(msg, Message) \
                and (self.enabled_mask >> partition) & 1 and msg.symbol == 0 and msg.start_prb == 0:
            self.start_sym = msg.sym
            self.start_position = running_position(msg.sym, self.width, 0)
            for each in self.partitions:
                each.start(self.start_position)
        return self.partitions[partition].message(msg, frame_ok)

    def output(self, weights, timed_out=None, count=None):
        if self.start_position is None:
            return []
        return combine_output(self.partitions, self.start_position, self.start_sym, self.width,
                              self.enabled_mask, weights, self.out_shift, timed_out, count)


# Channel and traffic

def dmrs_pilots(width, ns, symbol_id, nid, nscid, delta, port=0):
    """Unit-power DMRS of one symbol on k = 2m + delta, zero elsewhere; port 1 has cover (-1)**m."""
    bits = gold_bits(c_init(ns, symbol_id, nid, nscid), 0, 12 * width)
    values = [0j] * (12 * width)
    for m in range(6 * width):
        k = 2 * m + delta
        cover = -1 if port % 2 and m % 2 else 1
        values[k] = cover * complex(1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1]) / math.sqrt(2)
    return values


def ru_samples(width, delay_ns, phase_rad, gains, data, amplitude=8000.0):
    """16-bit (i, q) samples per antenna from an RU with residual delay and phase.

    data is one sequence of 12 * width complex values, or a list of such streams.
    gains holds per antenna a complex gain, or a list of gains, one per stream.
    """
    subcarriers = 12 * width
    streams = data if data and isinstance(data[0], (list, tuple)) else [data]
    antennas = []
    for gain in gains:
        stream_gains = gain if isinstance(gain, (list, tuple)) else [gain]
        samples = []
        for k in range(subcarriers):
            turn = cmath.exp(1j * (phase_rad - 2 * math.pi * k * SUBCARRIER_SPACING * delay_ns * 1e-9))
            value = amplitude * turn * sum(g * s[k] for g, s in zip(stream_gains, streams))
            samples.append((sat(round_half_away(value.real), 16), sat(round_half_away(value.imag), 16)))
        antennas.append(samples)
    return antennas


def ru_symbol_frames(antenna_samples, frame_id, subframe, slot, symbol, prbs_per_message=8,
                     first_prb=0, last_prb=None, **frame_fields):
    """Compress one symbol of both antennas and cut it into alternating 8-PRB messages."""
    width = len(antenna_samples[0]) // 12
    last_prb = width if last_prb is None else last_prb
    frames = []
    for start in range(first_prb, last_prb, prbs_per_message):
        count = min(prbs_per_message, last_prb - start)
        for antenna, samples in enumerate(antenna_samples):
            exponents, mantissas = [], []
            for prb in range(start, start + count):
                exponent, pairs = bfp_compress(samples[12 * prb:12 * prb + 12])
                exponents.append(exponent)
                mantissas.extend(pairs)
            frames.append(build_uplane_frame(antenna, frame_id, subframe, slot, symbol, start,
                                             mantissas, exponents, **frame_fields))
    return frames
