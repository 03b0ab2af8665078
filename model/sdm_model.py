#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# sdm_model.py  Bit-exact transaction model of the sdm block
# ------------------------------------------------------------------------------
"""Workload of the throughput run.

The workload is one slot (parity 0) of 14 symbols by 273 RBs by 12
subcarriers, presented symbol-major, then RB, then subcarrier (45,864
elements). Every value is drawn from one 32-bit linear congruential
generator, in the order given below. The register writes, weight loads and
bitmap loads are applied in that order before the first element.

Generator::

    state = seed = 1
    next():         state = (1664525 * state + 1013904223) mod 2^32
    unsigned(n):    next() >> (32 - n)           (top n bits)
    signed(n):      u = unsigned(n); u - 2^n if u >= 2^(n-1) else u

Register writes, in this order:

    =========  ==========  ==============================================
    Register   Value       Meaning
    =========  ==========  ==============================================
    CSI0       0x00F00020  symbol 5, subcarriers 4 to 7
    CSI1       0x00000000  unused
    DMRS0      0x05550804  symbols 2 and 11, even subcarriers
    DMRS1      0x05550804  same
    PTRS0      0x002137FB  other symbols, subcarrier 1, period 4, offset 0
    PTRS1      0x062337FB  other symbols, subcarrier 3, period 4, offset 6
    CW_CFG0    0x00300DF8  3576 LLRs, 256QAM
    CW_CFG1    0x00200B0A  2826 LLRs, 64QAM
    CTRL       0x00000003  both TRPs enabled
    =========  ==========  ==============================================

Note that the TRP1 PTRS offset field is 6, of which only the low two bits
(2) count at period 4, so TRP1 PTRS sits on RBs 2, 6, 10 and so on.

Weight loads: for bank b = 0, 1, 2, 3 and, inside it, row g = 0 to 136,
draw for antenna a = 0 to 3 the real part signed(10) and then the imaginary
part signed(10), and then scale = 24 + unsigned(6). The row is loaded to
table b with the weights at [20a+9:20a] (real), [20a+19:20a+10] (imaginary)
and the scale at [91:80], other bits 0.

Bitmap loads (no draws): for TRP t (table 4 + t), symbol s = 0 to 13 and
group g = 0 to 4 (RBs 64g to 64g+63), row {0, s, g} = 8s + g has bit j set
when RB 64g+j is allocated to the TRP (TRP0 RBs 0 to 191, TRP1 RBs 96 to
272). TRP0 rows come before TRP1 rows.

Elements: for each symbol, RB and subcarrier in order, draw for antenna
a = 0 to 3 the I sample signed(12) and then the Q sample signed(12). Every
element draws, scheduled or not.

Next-slot loads: the same bitmap rows are loaded again to the parity-1
half (row 128 + 8s + g). One such load follows every 320th element
(elements 0, 320, 640 and so on, TRP0 rows first), so all 140 land within
the slot. They never touch a row that the slot reads.

The model counts 4,896 unscheduled and 14,016 overlapped elements and
54,984 layer symbols. Every codeword is complete at the end of the slot:
llr0 carries 64 codewords of 336 words (21,504 words) and llr1 56 codewords
of 265 words (14,840 words). STATUS reads 0 afterwards.
"""

import argparse
import sys

# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------

CTRL      = 0x00
STATUS    = 0x01
CSI0      = 0x02
CSI1      = 0x03
CW_CFG0   = 0x10
DMRS0     = 0x11
PTRS0     = 0x12
CW_CFG1   = 0x18
DMRS1     = 0x19
PTRS1     = 0x1A

CW_CFG    = (CW_CFG0, CW_CFG1)
DMRS      = (DMRS0, DMRS1)
PTRS      = (PTRS0, PTRS1)

FIELD_MASK = {
    CTRL:    0x00000003,
    STATUS:  0x0000003F,
    CSI0:    0x0FFFFFFF,
    CSI1:    0x0FFFFFFF,
    CW_CFG0: 0x0037FFFF,
    DMRS0:   0x0FFF3FFF,
    PTRS0:   0x073F3FFF,
    CW_CFG1: 0x0037FFFF,
    DMRS1:   0x0FFF3FFF,
    PTRS1:   0x073F3FFF,
}

RESET_VALUE = {address: 0 for address in FIELD_MASK}
RESET_VALUE[CW_CFG0] = 64
RESET_VALUE[CW_CFG1] = 64

# STATUS bits
TAG_RANGE    = 1 << 0
TABLE_RANGE  = 1 << 1
CW_REJECT    = (1 << 2, 1 << 3)
CW_CLOSED    = (1 << 4, 1 << 5)

QM_OF_CODE   = (2, 4, 6, 8)

# ------------------------------------------------------------------------------
# Element classes
# ------------------------------------------------------------------------------

UNSCHEDULED  = "unscheduled"
SINGLE0      = "single0"
SINGLE1      = "single1"
OVERLAPPED   = "overlapped"

# Weight bank of each layer: single rows in banks 0 and 1, joint rows in 2 and 3
BANKS_OF_CLASS = {
    UNSCHEDULED: (),
    SINGLE0:     ((0, 0),),
    SINGLE1:     ((1, 1),),
    OVERLAPPED:  ((0, 2), (1, 3)),
}


class ModelError(Exception):
    pass


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def unpack_weights(row):
    weights = []
    for antenna in range(4):
        real = to_signed(row >> (20 * antenna), 10)
        imag = to_signed(row >> (20 * antenna + 10), 10)
        weights.append((real, imag))
    scale = (row >> 80) & 0xFFF
    return weights, scale


def pack_weights(weights, scale):
    row = 0
    for antenna, (real, imag) in enumerate(weights):
        row |= (real & 0x3FF) << (20 * antenna)
        row |= (imag & 0x3FF) << (20 * antenna + 10)
    return row | (scale & 0xFFF) << 80


def unpack_iq(smp_iq):
    return [(to_signed(smp_iq >> (24 * antenna), 12),
             to_signed(smp_iq >> (24 * antenna + 12), 12))
            for antenna in range(4)]


def pack_iq(samples):
    word = 0
    for antenna, (i_value, q_value) in enumerate(samples):
        word |= (i_value & 0xFFF) << (24 * antenna)
        word |= (q_value & 0xFFF) << (24 * antenna + 12)
    return word


def combine(weights, samples):
    """Products, lane sum and round/sat16. Returns (yr, yi, saturated)."""
    sum_real = 0
    sum_imag = 0
    for (wr, wi), (xr, xi) in zip(weights, samples):
        sum_real += wr * xr - wi * xi
        sum_imag += wr * xi + wi * xr
    yr_wide = (sum_real + 64) >> 7
    yi_wide = (sum_imag + 64) >> 7
    yr = saturate(yr_wide, 16)
    yi = saturate(yi_wide, 16)
    return yr, yi, (yr != yr_wide) + (yi != yi_wide)


def scale_component(y, scale):
    """Scale product and round/sat12. Returns (z, saturated)."""
    wide = (y * scale + 512) >> 10
    z = saturate(wide, 12)
    return z, z != wide


def demap_metrics(x, qm):
    """Piecewise-linear max-log metrics f0 .. f(Qm/2-1) with A = 64."""
    magnitude = abs(x)
    if qm == 2:
        return [x]
    if qm == 4:
        return [x, 128 - magnitude]
    if qm == 6:
        return [x, 256 - magnitude, 128 - abs(magnitude - 256)]
    if qm == 8:
        inner = abs(magnitude - 512)
        return [x, 512 - magnitude, 256 - inner, 128 - abs(inner - 256)]
    raise ModelError("bad Qm %d" % qm)


def llr_of_metric(metric):
    """Round half up by 16 and clip to +-31. Returns (llr, clipped)."""
    wide = (metric + 8) >> 4
    llr = min(max(wide, -31), 31)
    return llr, llr != wide


def demap(zr, zi, qm):
    """LLRs b0 .. b(Qm-1) as signed integers, and the clip count."""
    llrs = []
    clipped = 0
    for metric_real, metric_imag in zip(demap_metrics(zr, qm), demap_metrics(zi, qm)):
        for metric in (metric_real, metric_imag):
            llr, hit = llr_of_metric(metric)
            llrs.append(llr)
            clipped += hit
    return llrs, clipped


def pack_llrs(llrs):
    vector = 0
    for index, llr in enumerate(llrs):
        vector |= (llr & 0x3F) << (6 * index)
    return vector


# ------------------------------------------------------------------------------
# Codeword sequencer and packer (one per TRP)
# ------------------------------------------------------------------------------

class CodewordStream:

    def __init__(self):
        self.words = []
        self.reset()

    def reset(self):
        self.count = 0
        self.length = 0
        self.qm = 0
        self.last_parity = None
        self.window = 0
        self.window_bits = 0
        self.codewords = 0
        self.closes = 0

    def begin_symbol(self, parity, cw_cfg):
        """Close rule and length/Qm latch. Returns (Qm, closed)."""
        closed = False
        if self.count != 0 and self.last_parity is not None and parity != self.last_parity:
            self.words.append((self.window, 1))
            self.window = 0
            self.window_bits = 0
            self.count = 0
            self.closes += 1
            closed = True
        if self.count == 0:
            self.length = cw_cfg & 0x7FFFF
            self.qm = QM_OF_CODE[(cw_cfg >> 20) & 3]
        self.last_parity = parity
        return self.qm, closed

    def add_symbol(self, llrs):
        self.window |= pack_llrs(llrs) << self.window_bits
        self.window_bits += 6 * len(llrs)
        self.count += len(llrs)
        ended = self.count == self.length
        if self.window_bits >= 64:
            full_word = self.window & ((1 << 64) - 1)
            self.window >>= 64
            self.window_bits -= 64
            self.words.append((full_word, int(ended and self.window_bits == 0)))
        if ended:
            if self.window_bits:
                self.words.append((self.window, 1))
            self.window = 0
            self.window_bits = 0
            self.count = 0
            self.codewords += 1


# ------------------------------------------------------------------------------
# Block model
# ------------------------------------------------------------------------------

class SdmModel:

    def __init__(self, strict=True):
        self.strict = strict
        self.weights = [dict() for _ in range(4)]
        self.bitmaps = [dict() for _ in range(2)]
        self.streams = [CodewordStream(), CodewordStream()]
        self.reset()

    def reset(self):
        """clk reset: registers, status, sequencers. Tables are kept."""
        self.registers = dict(RESET_VALUE)
        for stream in self.streams:
            stream.reset()
        self.statistics = dict.fromkeys(
            ("elements", "range_errors", UNSCHEDULED, SINGLE0, SINGLE1, OVERLAPPED,
             "layers", "sat16", "sat12", "llr_clips", "table_range", "cw_rejects",
             "bitmap_loads"), 0)

    # Register port
    def write_register(self, address, data):
        address &= 0xFF
        data &= 0xFFFFFFFF
        if address not in FIELD_MASK:
            return
        if address == STATUS:
            self.registers[STATUS] &= ~data & FIELD_MASK[STATUS]
            return
        value = data & FIELD_MASK[address]
        if address in CW_CFG:
            trp = CW_CFG.index(address)
            length = value & 0x7FFFF
            qm = QM_OF_CODE[(value >> 20) & 3]
            if length < 64 or length % qm:
                self.registers[STATUS] |= CW_REJECT[trp]
                self.statistics["cw_rejects"] += 1
                return
        self.registers[address] = value

    def read_register(self, address):
        return self.registers.get(address & 0xFF, 0)

    # Table port
    def load_row(self, table, row, data):
        table &= 7
        row &= 0xFF
        if table < 4:
            self.weights[table][row] = data & ((1 << 128) - 1)
        elif table < 6:
            self.bitmaps[table - 4][row] = data & ((1 << 64) - 1)
            if self.statistics["elements"]:
                self.statistics["bitmap_loads"] += 1
        else:
            self.registers[STATUS] |= TABLE_RANGE
            self.statistics["table_range"] += 1

    def load_address(self, tbl_addr, tbl_data):
        self.load_row((tbl_addr >> 8) & 7, tbl_addr & 0xFF, tbl_data)

    # Resolver
    def masked(self, trp, sym, rb, sc):
        dmrs = self.registers[DMRS[trp]]
        ptrs = self.registers[PTRS[trp]]
        if (dmrs >> sym) & 1 and (dmrs >> (16 + sc)) & 1:
            return True
        period_mask = (1 << ((ptrs >> 20) & 3)) - 1
        offset = (ptrs >> 24) & 7
        if ((ptrs >> sym) & 1 and (rb & period_mask) == (offset & period_mask)
                and sc == (ptrs >> 16) & 0xF):
            return True
        # A CSI pattern does not mask the TRPs that its exempt field names.
        for csi in (self.registers[CSI0], self.registers[CSI1]):
            if (csi >> sym) & 1 and (csi >> (16 + sc)) & 1 and not (csi >> (14 + trp)) & 1:
                return True
        return False

    def classify(self, sym, parity, rb, sc):
        if rb > 272 or sc > 11 or sym > 13:
            self.registers[STATUS] |= TAG_RANGE
            self.statistics["range_errors"] += 1
            return UNSCHEDULED
        row = (parity & 1) << 7 | (sym & 0xF) << 3 | rb >> 6
        scheduled = []
        for trp in range(2):
            if not (self.registers[CTRL] >> trp) & 1 or self.masked(trp, sym, rb, sc):
                scheduled.append(False)
                continue
            bitmap = self.bitmaps[trp].get(row)
            if bitmap is None:
                if self.strict:
                    raise ModelError("TRP%d bitmap row %d read before it was loaded" % (trp, row))
                bitmap = 0
            scheduled.append(bool((bitmap >> (rb & 63)) & 1))
        if scheduled[0] and scheduled[1]:
            return OVERLAPPED
        if scheduled[0]:
            return SINGLE0
        if scheduled[1]:
            return SINGLE1
        return UNSCHEDULED

    # Detector to demapper
    def layer(self, bank, group, samples, qm):
        row = self.weights[bank].get(group)
        if row is None:
            if self.strict:
                raise ModelError("bank %d row %d read before it was loaded" % (bank, group))
            row = 0
        weights, scale = unpack_weights(row)
        yr, yi, sat16 = combine(weights, samples)
        zr, sat_real = scale_component(yr, scale)
        zi, sat_imag = scale_component(yi, scale)
        llrs, clips = demap(zr, zi, qm)
        self.statistics["sat16"] += sat16
        self.statistics["sat12"] += sat_real + sat_imag
        self.statistics["llr_clips"] += clips
        return llrs

    # Sample port
    def push(self, sym, parity, rb, sc, samples):
        """One element. samples: four (I, Q) pairs or the 96-bit smp_iq word."""
        if isinstance(samples, int):
            samples = unpack_iq(samples)
        self.statistics["elements"] += 1
        element_class = self.classify(sym, parity, rb, sc)
        self.statistics[element_class] += 1
        for trp, bank in BANKS_OF_CLASS[element_class]:
            stream = self.streams[trp]
            qm, closed = stream.begin_symbol(parity & 1, self.registers[CW_CFG[trp]])
            if closed:
                self.registers[STATUS] |= CW_CLOSED[trp]
            stream.add_symbol(self.layer(bank, rb >> 1, samples, qm))
            self.statistics["layers"] += 1
        return element_class

    def push_port(self, smp_sym, smp_sc, smp_iq):
        return self.push(smp_sym & 0xF, (smp_sym >> 4) & 1, (smp_sc >> 4) & 0x1FF,
                         smp_sc & 0xF, smp_iq)

    # Outputs
    def words(self, trp):
        """Words emitted on llrN so far, as (data, last)."""
        return list(self.streams[trp].words)

    def open_llrs(self, trp):
        return self.streams[trp].count

    def run(self, operations):
        for operation in operations:
            kind = operation[0]
            if kind == "write":
                self.write_register(*operation[1:])
            elif kind == "load":
                self.load_row(*operation[1:])
            elif kind == "push":
                self.push(*operation[1:])
            elif kind == "reset":
                self.reset()
            else:
                raise ModelError("unknown operation %r" % (kind,))


# ------------------------------------------------------------------------------
# Workload generator
# ------------------------------------------------------------------------------

class Lcg:

    def __init__(self, seed=1):
        self.state = seed & 0xFFFFFFFF

    def next(self):
        self.state = (1664525 * self.state + 1013904223) & 0xFFFFFFFF
        return self.state

    def unsigned(self, bits):
        return self.next() >> (32 - bits)

    def signed(self, bits):
        value = self.unsigned(bits)
        return value - (1 << bits) if value >> (bits - 1) else value


WORKLOAD_SEED       = 1
WORKLOAD_LENGTHS    = (3576, 2826)
WORKLOAD_QM_CODES   = (3, 2)
WORKLOAD_RBS        = ((0, 191), (96, 272))
LOAD_INTERVAL       = 320

OTHER_SYMBOLS = 0x3FFF & ~(1 << 2 | 1 << 11)

WORKLOAD_REGISTERS = (
    (CSI0,    1 << 5 | 0x0F0 << 16),
    (CSI1,    0),
    (DMRS0,   1 << 2 | 1 << 11 | 0x555 << 16),
    (DMRS1,   1 << 2 | 1 << 11 | 0x555 << 16),
    (PTRS0,   OTHER_SYMBOLS | 1 << 16 | 2 << 20 | 0 << 24),
    (PTRS1,   OTHER_SYMBOLS | 3 << 16 | 2 << 20 | 6 << 24),
    (CW_CFG0, WORKLOAD_LENGTHS[0] | WORKLOAD_QM_CODES[0] << 20),
    (CW_CFG1, WORKLOAD_LENGTHS[1] | WORKLOAD_QM_CODES[1] << 20),
    (CTRL,    3),
)


def slot_bitmap_rows(trp, parity):
    first, last = WORKLOAD_RBS[trp]
    rows = []
    for sym in range(14):
        for group in range(5):
            bits = 0
            for bit in range(64):
                if first <= 64 * group + bit <= last:
                    bits |= 1 << bit
            rows.append((4 + trp, parity << 7 | sym << 3 | group, bits))
    return rows


def workload(seed=WORKLOAD_SEED):
    """Register writes, table loads and elements of the workload slot."""
    lcg = Lcg(seed)
    operations = [("write", address, value) for address, value in WORKLOAD_REGISTERS]

    for bank in range(4):
        for group in range(137):
            weights = [(lcg.signed(10), lcg.signed(10)) for _ in range(4)]
            scale = 24 + lcg.unsigned(6)
            operations.append(("load", bank, group, pack_weights(weights, scale)))

    for trp in range(2):
        operations += [("load",) + row for row in slot_bitmap_rows(trp, 0)]

    next_slot = slot_bitmap_rows(0, 1) + slot_bitmap_rows(1, 1)
    index = 0
    for sym in range(14):
        for rb in range(273):
            for sc in range(12):
                samples = [(lcg.signed(12), lcg.signed(12)) for _ in range(4)]
                operations.append(("push", sym, 0, rb, sc, samples))
                if index % LOAD_INTERVAL == 0 and next_slot:
                    operations.append(("load",) + next_slot.pop(0))
                index += 1
    return operations


# ------------------------------------------------------------------------------
# Directed cases
# ------------------------------------------------------------------------------

def identity_row(scale, gain=128):
    """Antenna 0 weight gain + 0j, others 0."""
    return pack_weights([(gain, 0), (0, 0), (0, 0), (0, 0)], scale)


def case_basic():
    """Single and overlapped elements at 256QAM and 16QAM."""
    lcg = Lcg(7)
    operations = [("write", CW_CFG0, 64 | 3 << 20), ("write", CW_CFG1, 68 | 1 << 20),
                  ("write", CTRL, 3)]
    for bank in range(4):
        for group in range(4):
            weights = [(lcg.signed(10), lcg.signed(10)) for _ in range(4)]
            operations.append(("load", bank, group, pack_weights(weights, 24 + lcg.unsigned(6))))
    operations.append(("load", 4, 0, 0x3F))
    operations.append(("load", 5, 0, 0xFC))
    for rb in range(8):
        for sc in range(12):
            samples = [(lcg.signed(12), lcg.signed(12)) for _ in range(4)]
            operations.append(("push", 0, 0, rb, sc, samples))
    return operations


def case_close():
    """Slot change closes open codewords (QPSK and 64QAM)."""
    lcg = Lcg(11)
    operations = [("write", CW_CFG0, 96 | 0 << 20), ("write", CW_CFG1, 120 | 2 << 20),
                  ("write", CTRL, 3)]
    for bank in range(4):
        weights = [(lcg.signed(10), lcg.signed(10)) for _ in range(4)]
        for group in range(2):
            operations.append(("load", bank, group, pack_weights(weights, 40)))
    for parity in range(2):
        operations.append(("load", 4, parity << 7, 0b101))
        operations.append(("load", 5, parity << 7, 0b010))

    def element(parity, rb, sc):
        samples = [(lcg.signed(12), lcg.signed(12)) for _ in range(4)]
        return ("push", 0, parity, rb, sc, samples)

    # TRP0 QPSK: 32 of 96 LLRs (192 bits, on a word boundary) open
    operations += [element(0, 0, sc) for sc in range(12)]
    operations += [element(0, 2, sc) for sc in range(4)]

    # TRP1 64QAM: 30 of 120 LLRs (180 bits) open
    operations += [element(0, 1, sc) for sc in range(5)]

    # next slot closes both, then starts new codewords
    operations += [element(1, rb, sc) for sc in range(3) for rb in range(3)]
    return operations


def case_errors():
    """Range errors, dropped tables, rejected codeword settings."""
    operations = [("write", CW_CFG0, 63 | 0 << 20), ("write", CW_CFG1, 70 | 3 << 20),
                  ("write", CW_CFG0, 72 | 3 << 20), ("write", 0x40, 0xFFFFFFFF),
                  ("write", CTRL, 1), ("load", 6, 0, 1), ("load", 7, 255, 1),
                  ("load", 0, 0, identity_row(1024)), ("load", 4, 0, 0xFFFFFFFFFFFFFFFF)]
    operations.append(("push", 14, 0, 0, 0, [(0, 0)] * 4))
    operations.append(("push", 0, 0, 273, 0, [(0, 0)] * 4))
    operations.append(("push", 0, 0, 0, 12, [(0, 0)] * 4))
    for sc in range(9):
        operations.append(("push", 0, 0, 0, sc, [(64 * (2 * sc - 8) - 32, 640), (0, 0), (0, 0), (0, 0)]))
    return operations


CASES = {
    "basic":    case_basic,
    "close":    case_close,
    "errors":   case_errors,
    "workload": workload,
}


def run_case(name):
    model = SdmModel()
    model.run(CASES[name]())
    return model


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def print_statistics(model):
    counts = model.statistics
    elements = counts["elements"]
    overlapped = counts[OVERLAPPED]
    layers = counts["layers"]
    print("elements            %d" % elements)
    print("unscheduled         %d  (%.4f)" % (counts[UNSCHEDULED], counts[UNSCHEDULED] / elements))
    print("single TRP0         %d  (%.4f)" % (counts[SINGLE0], counts[SINGLE0] / elements))
    print("single TRP1         %d  (%.4f)" % (counts[SINGLE1], counts[SINGLE1] / elements))
    print("overlapped          %d  (%.4f)" % (overlapped, overlapped / elements))
    print("layer symbols       %d" % layers)
    print("throughput          %.4f  (layer symbols / (elements + overlapped))"
          % (layers / (elements + overlapped)))
    if counts["bitmap_loads"]:
        print("with load gaps      %.4f  (one forced gap per bitmap load, %d loads)"
              % (layers / (elements + overlapped + counts["bitmap_loads"]), counts["bitmap_loads"]))
    for trp in range(2):
        stream = model.streams[trp]
        print("TRP%d words          %d  codewords %d  closes %d  open LLRs %d"
              % (trp, len(stream.words), stream.codewords, stream.closes, stream.count))
    print("sat16 / sat12 / clip  %d / %d / %d" % (counts["sat16"], counts["sat12"], counts["llr_clips"]))
    print("STATUS              0x%02x" % model.read_register(STATUS))


def main():
    parser = argparse.ArgumentParser(description="sdm reference model")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--stats", action="store_true", help="statistics only")
    arguments = parser.parse_args()

    model = run_case(arguments.case)
    if not arguments.stats:
        for trp in range(2):
            print("# llr%d" % trp)
            for index, (data, last) in enumerate(model.words(trp)):
                print("%d %6d %016x %d" % (trp, index, data, last))
    print_statistics(model)
    return 0


if __name__ == "__main__":
    sys.exit(main())
