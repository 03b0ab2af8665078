#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_sdm_model.py  Directed checks of the sdm reference model
# ------------------------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sdm_model as sdm
from sdm_model import SdmModel

MASK64 = (1 << 64) - 1
ZERO_SAMPLES = [(0, 0)] * 4


def six_bit(llrs):
    vector = 0
    for index, llr in enumerate(llrs):
        vector |= (llr & 0x3F) << (6 * index)
    return vector


def single_trp_model(cw_cfg0, row0, bitmap_row=0xFFFFFFFFFFFFFFFF):
    """TRP0 only, every RB 0..63 of symbol 0 scheduled in both slot halves."""
    model = SdmModel()
    model.write_register(sdm.CW_CFG0, cw_cfg0)
    model.write_register(sdm.CTRL, 1)
    model.load_row(0, 0, row0)
    model.load_row(4, 0, bitmap_row)
    model.load_row(4, 128, bitmap_row)
    return model


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

class ArithmeticTest(unittest.TestCase):

    def test_qpsk_symbol(self):
        # Worked by hand:
        #   Sr = (100*300 - (-50)(-200)) + (-20*1000 - 30*600)  = -18000
        #   Si = (100*(-200) + (-50)*300) + (-20*600 + 30*1000) = -17000
        #   y  = floor((S + 64) / 128)         = (-141, -133)
        #   z  = floor((y * 1000 + 512) / 1024) = (-138, -130)
        #   L  = floor((z + 8) / 16)           = (-9, -8)
        weights = [(100, -50), (-20, 30), (0, 0), (0, 0)]
        samples = [(300, -200), (1000, 600), (0, 0), (0, 0)]
        yr, yi, saturated = sdm.combine(weights, samples)
        self.assertEqual((yr, yi, saturated), (-141, -133, 0))
        self.assertEqual(sdm.scale_component(yr, 1000), (-138, False))
        self.assertEqual(sdm.scale_component(yi, 1000), (-130, False))
        self.assertEqual(sdm.demap(-138, -130, 2), ([-9, -8], 0))

        model = single_trp_model(64 | 0 << 20, sdm.pack_weights(weights, 1000))
        model.push(0, 0, 0, 0, samples)
        for _ in range(31):
            model.push(0, 0, 0, 1, ZERO_SAMPLES)
        words = model.words(0)
        self.assertEqual(len(words), 6)
        self.assertEqual(words[0], (55 | 56 << 6, 0))
        self.assertEqual(words[5], (0, 1))

    def test_256qam_symbol(self):
        # Unit row (antenna 0 weight 128 + 0j, scale 1024) passes z = x.
        # zr = 300:  f = 300, 212, 44, 84      -> L = 19, 13, 3, 5
        # zi = -700: f = -700, -188, 68, 60    -> L = -31 (clip of -44), -12, 4, 4
        # Order b0..b7 = f0(zr), f0(zi), f1(zr), f1(zi), ...
        self.assertEqual(sdm.demap_metrics(300, 8), [300, 212, 44, 84])
        self.assertEqual(sdm.demap_metrics(-700, 8), [-700, -188, 68, 60])
        expected = [19, -31, 13, -12, 3, 4, 5, 4]
        self.assertEqual(sdm.demap(300, -700, 8), (expected, 1))

        model = single_trp_model(64 | 3 << 20, sdm.identity_row(1024))
        model.push(0, 0, 0, 0, [(300, -700), (0, 0), (0, 0), (0, 0)])
        for _ in range(7):
            model.push(0, 0, 0, 1, ZERO_SAMPLES)
        words = model.words(0)
        vector = 0x13 | 0x21 << 6 | 0x0D << 12 | 0x34 << 18 | 3 << 24 | 4 << 30 | 5 << 36 | 4 << 42
        self.assertEqual(words[0][0] & ((1 << 48) - 1), vector)
        self.assertEqual(len(words), 6)
        self.assertEqual(words[-1][1], 1)

    def test_16qam_and_64qam_metrics(self):
        self.assertEqual(sdm.demap_metrics(-100, 4), [-100, 28])
        self.assertEqual(sdm.demap_metrics(300, 6), [300, -44, 84])
        self.assertEqual(sdm.demap_metrics(-2048, 6), [-2048, -1792, -1664])
        self.assertEqual(sdm.demap(-100, 200, 4), ([-6, 13, 2, -4], 0))

    def test_rounding_half_up(self):
        self.assertEqual(sdm.combine([(1, 0)] + [(0, 0)] * 3, [(64, 0)] + [(0, 0)] * 3)[0], 1)
        self.assertEqual(sdm.combine([(1, 0)] + [(0, 0)] * 3, [(-64, 0)] + [(0, 0)] * 3)[0], 0)
        self.assertEqual(sdm.combine([(1, 0)] + [(0, 0)] * 3, [(-65, 0)] + [(0, 0)] * 3)[0], -1)
        self.assertEqual(sdm.scale_component(1, 512), (1, False))
        self.assertEqual(sdm.scale_component(-1, 512), (0, False))
        self.assertEqual(sdm.llr_of_metric(8), (1, False))
        self.assertEqual(sdm.llr_of_metric(-8), (0, False))
        self.assertEqual(sdm.llr_of_metric(-9), (-1, False))

    def test_sat16(self):
        # 4 * (-512 * -2048) = 4194304, (4194304 + 64) >> 7 = 32768 -> 32767
        weights = [(-512, 0)] * 4
        self.assertEqual(sdm.combine(weights, [(-2048, 0)] * 4), (32767, 0, 1))
        # 3 antennas stay inside: 3145728 >> 7 = 24576
        self.assertEqual(sdm.combine(weights[:3] + [(0, 0)], [(-2048, 0)] * 4), (24576, 0, 0))
        # pr = -512*2047 - (-512)(-2048) = -2096640 per antenna, -65520 -> -32768
        # pi = -512*-2048 + -512*2047 = 512 per antenna, (2048 + 64) >> 7 = 16
        weights = [(-512, -512)] * 4
        self.assertEqual(sdm.combine(weights, [(2047, -2048)] * 4), (-32768, 16, 1))
        self.assertEqual(sdm.saturate(32767, 16), 32767)
        self.assertEqual(sdm.saturate(-32768, 16), -32768)
        self.assertEqual(sdm.saturate(-32769, 16), -32768)

    def test_sat12(self):
        # 32767 * 4095 + 512 = 134181377, >> 10 = 131036 -> 2047
        self.assertEqual(sdm.scale_component(32767, 4095), (2047, True))
        # -32768 * 4095 + 512 = -134184448, >> 10 = -131040 -> -2048
        self.assertEqual(sdm.scale_component(-32768, 4095), (-2048, True))
        self.assertEqual(sdm.scale_component(2047, 1024), (2047, False))
        self.assertEqual(sdm.scale_component(2048, 1024), (2047, True))
        self.assertEqual(sdm.scale_component(-2048, 1024), (-2048, False))
        self.assertEqual(sdm.scale_component(-2049, 1024), (-2048, True))
        self.assertEqual(sdm.scale_component(12345, 0), (0, False))

    def test_llr_clip(self):
        # (488 + 8) >> 4 = 31, (504 + 8) >> 4 = 32 -> 31
        self.assertEqual(sdm.llr_of_metric(488), (31, False))
        self.assertEqual(sdm.llr_of_metric(503), (31, False))
        self.assertEqual(sdm.llr_of_metric(504), (31, True))
        # (-504 + 8) >> 4 = -31, (-505 + 8) >> 4 = -32 -> -31
        self.assertEqual(sdm.llr_of_metric(-504), (-31, False))
        self.assertEqual(sdm.llr_of_metric(-505), (-31, True))
        self.assertEqual(sdm.llr_of_metric(-2048), (-31, True))
        self.assertEqual(sdm.llr_of_metric(2047), (31, True))

    def test_full_scale_chain(self):
        model = single_trp_model(64 | 3 << 20, sdm.pack_weights([(-512, 0)] * 4, 4095))
        model.push(0, 0, 0, 0, [(-2048, 0)] * 4)
        self.assertEqual(model.statistics["sat16"], 1)
        self.assertEqual(model.statistics["sat12"], 1)
        # z = (2047, 0)
        #   zr: f = 2047, -1535, -1279, -1151  -> L = 31, -31, -31, -31 (all clipped)
        #   zi: f = 0, 512, -256, -128          -> L = 0, 31 (clip of 32), -16, -8
        expected = [31, 0, -31, 31, -31, -16, -31, -8]
        self.assertEqual(sdm.demap(2047, 0, 8), (expected, 5))
        self.assertEqual(model.streams[0].window, six_bit(expected))


# ------------------------------------------------------------------------------
# Packing, codewords and the slot-parity close
# ------------------------------------------------------------------------------

class CodewordTest(unittest.TestCase):

    def test_llr_field_positions(self):
        self.assertEqual(six_bit([1, -1]), 1 | 0x3F << 6)
        self.assertEqual(sdm.pack_llrs([-31, 31, 0, -1]), 0x21 | 0x1F << 6 | 0x3F << 18)

    def test_end_with_spill(self):
        # 256QAM, N = 80: symbol 10 covers stream bits 432..479, so it completes
        # word 6 and leaves 32 bits in word 7, which goes out padded and last.
        model = single_trp_model(80 | 3 << 20, sdm.identity_row(1024))
        vectors = []
        for index in range(11):
            value = 64 * (index % 8) - 224
            llrs = sdm.demap(value, -value, 8)[0]
            vectors.append(six_bit(llrs))
            model.push(0, 0, 0, 0, [(value, -value), (0, 0), (0, 0), (0, 0)])
        stream = 0
        for index in range(10):
            stream |= vectors[index] << (48 * index)
        words = model.words(0)
        self.assertEqual(len(words), 8)
        for index in range(8):
            self.assertEqual(words[index], ((stream >> (64 * index)) & MASK64, int(index == 7)))
        self.assertEqual(words[7][0] >> 32, 0)
        self.assertEqual(model.open_llrs(0), 8)
        self.assertEqual(model.streams[0].window, vectors[10])

    def test_end_on_word_boundary(self):
        model = single_trp_model(64 | 3 << 20, sdm.identity_row(1024))
        for _ in range(8):
            model.push(0, 0, 0, 0, [(100, 100)] + [(0, 0)] * 3)
        flags = [last for _, last in model.words(0)]
        self.assertEqual(flags, [0, 0, 0, 0, 0, 1])

    def test_close_offset_zero(self):
        # QPSK, N = 96: 32 LLRs are 192 bits, exactly three words, then the slot changes
        model = single_trp_model(96 | 0 << 20, sdm.identity_row(1024))
        for _ in range(16):
            model.push(0, 0, 0, 0, [(-100, 100)] + [(0, 0)] * 3)
        self.assertEqual(len(model.words(0)), 3)
        self.assertTrue(all(last == 0 for _, last in model.words(0)))
        model.write_register(sdm.CW_CFG0, 64 | 3 << 20)
        model.push(0, 1, 0, 0, [(100, 100)] + [(0, 0)] * 3)
        words = model.words(0)
        self.assertEqual(words[3], (0, 1))
        self.assertEqual(len(words), 4)
        self.assertEqual(model.read_register(sdm.STATUS), sdm.CW_CLOSED[0])
        self.assertEqual(model.streams[0].qm, 8)
        self.assertEqual(model.streams[0].length, 64)
        self.assertEqual(model.open_llrs(0), 8)

    def test_close_offset_nonzero(self):
        # 64QAM, N = 120: five symbols (180 bits) open, closed by parity 1
        model = single_trp_model(120 | 2 << 20, sdm.identity_row(1024))
        for index in range(5):
            model.push(0, 0, 0, index, [(64 * index, -300)] + [(0, 0)] * 3)
        stream = 0
        for index in range(5):
            stream |= six_bit(sdm.demap(64 * index, -300, 6)[0]) << (36 * index)
        model.push(0, 1, 0, 0, ZERO_SAMPLES)
        words = model.words(0)
        self.assertEqual(words, [(stream & MASK64, 0), ((stream >> 64) & MASK64, 0),
                                 (stream >> 128, 1)])
        self.assertEqual(words[2][0] >> 52, 0)
        self.assertTrue(model.read_register(sdm.STATUS) & sdm.CW_CLOSED[0])
        self.assertEqual(model.open_llrs(0), 6)

    def test_no_close_after_complete_codeword(self):
        model = single_trp_model(64 | 3 << 20, sdm.identity_row(1024))
        for _ in range(8):
            model.push(0, 0, 0, 0, ZERO_SAMPLES)
        model.push(0, 1, 0, 0, ZERO_SAMPLES)
        self.assertEqual(len(model.words(0)), 6)
        self.assertEqual(model.read_register(sdm.STATUS), 0)

    def test_length_latched_at_first_symbol(self):
        model = single_trp_model(64 | 3 << 20, sdm.identity_row(1024))
        model.push(0, 0, 0, 0, ZERO_SAMPLES)
        model.write_register(sdm.CW_CFG0, 96 | 0 << 20)
        for _ in range(7):
            model.push(0, 0, 0, 0, ZERO_SAMPLES)
        self.assertEqual(len(model.words(0)), 6)
        self.assertEqual(model.words(0)[-1][1], 1)
        model.push(0, 0, 0, 0, ZERO_SAMPLES)
        self.assertEqual((model.streams[0].qm, model.streams[0].length), (2, 96))

    def test_parity_tracked_per_trp(self):
        model = SdmModel()
        model.write_register(sdm.CTRL, 3)
        for bank in range(4):
            model.load_row(bank, 0, sdm.identity_row(1024))
        for parity in range(2):
            model.load_row(4, parity << 7 | 0, 0x1)
            model.load_row(5, parity << 7 | 0, 0x2)
        model.push(0, 0, 0, 0, ZERO_SAMPLES)
        model.push(0, 0, 1, 0, ZERO_SAMPLES)
        model.push(0, 1, 1, 0, ZERO_SAMPLES)
        self.assertEqual(model.read_register(sdm.STATUS), sdm.CW_CLOSED[1])
        self.assertEqual(len(model.words(0)), 0)
        self.assertEqual(model.words(1), [(0, 1)])


# ------------------------------------------------------------------------------
# Registers, tables and classification
# ------------------------------------------------------------------------------

class ControlTest(unittest.TestCase):

    def test_reset_values_and_reserved_bits(self):
        model = SdmModel()
        self.assertEqual(model.read_register(sdm.CW_CFG0), 64)
        self.assertEqual(model.read_register(sdm.CW_CFG1), 64)
        for address in (sdm.CTRL, sdm.STATUS, sdm.CSI0, sdm.CSI1, sdm.DMRS0, sdm.PTRS1):
            self.assertEqual(model.read_register(address), 0)
        model.write_register(sdm.PTRS0, 0xFFFFFFFF)
        self.assertEqual(model.read_register(sdm.PTRS0), 0x073F3FFF)
        model.write_register(sdm.CSI1, 0xFFFFFFFF)
        self.assertEqual(model.read_register(sdm.CSI1), 0x0FFFFFFF)
        model.write_register(0x04, 0x1234)
        self.assertEqual(model.read_register(0x04), 0)
        model.write_register(sdm.STATUS, 0x3F)
        self.assertEqual(model.read_register(sdm.STATUS), 0)

    def test_cw_cfg_check(self):
        model = SdmModel()
        model.write_register(sdm.CW_CFG0, 63 | 0 << 20)
        self.assertEqual(model.read_register(sdm.CW_CFG0), 64)
        self.assertEqual(model.read_register(sdm.STATUS), sdm.CW_REJECT[0])
        model.write_register(sdm.CW_CFG1, 100 | 2 << 20)
        self.assertEqual(model.read_register(sdm.CW_CFG1), 64)
        model.write_register(sdm.CW_CFG1, 102 | 2 << 20)
        self.assertEqual(model.read_register(sdm.CW_CFG1), 102 | 2 << 20)
        model.write_register(sdm.CW_CFG0, 0x7FFF8 | 3 << 20)
        self.assertEqual(model.read_register(sdm.CW_CFG0), 0x7FFF8 | 3 << 20)
        self.assertEqual(model.read_register(sdm.STATUS), sdm.CW_REJECT[0] | sdm.CW_REJECT[1])
        model.write_register(sdm.STATUS, sdm.CW_REJECT[1])
        self.assertEqual(model.read_register(sdm.STATUS), sdm.CW_REJECT[0])

    def test_table_range_and_reset(self):
        model = SdmModel()
        model.load_address(6 << 8 | 3, 1)
        self.assertEqual(model.read_register(sdm.STATUS), sdm.TABLE_RANGE)
        model.load_address(0 << 8 | 5, 0xABC)
        model.write_register(sdm.CTRL, 3)
        model.reset()
        self.assertEqual(model.read_register(sdm.STATUS), 0)
        self.assertEqual(model.read_register(sdm.CTRL), 0)
        self.assertEqual(model.weights[0][5], 0xABC)

    def test_tag_range(self):
        model = SdmModel()
        model.write_register(sdm.CTRL, 3)
        for tags in ((14, 0, 0, 0), (15, 1, 0, 0), (0, 0, 273, 0), (0, 0, 511, 11), (0, 0, 0, 12)):
            self.assertEqual(model.push(*tags, ZERO_SAMPLES), sdm.UNSCHEDULED)
        self.assertEqual(model.read_register(sdm.STATUS), sdm.TAG_RANGE)
        self.assertEqual(model.statistics["range_errors"], 5)
        self.assertEqual(model.push_port(0x1E, 272 << 4 | 11, 0), sdm.UNSCHEDULED)

    def test_bitmap_address(self):
        model = SdmModel()
        model.write_register(sdm.CTRL, 3)
        model.load_row(4, 1 << 7 | 9 << 3 | 4, 1 << 16)
        model.load_row(5, 1 << 7 | 9 << 3 | 4, 1 << 17)
        model.load_row(0, 136, 0)
        model.load_row(1, 136, 0)
        self.assertEqual(model.push(9, 1, 272, 0, ZERO_SAMPLES), sdm.SINGLE0)
        self.assertEqual(model.push(9, 1, 273, 0, ZERO_SAMPLES), sdm.UNSCHEDULED)
        model.load_row(5, 1 << 7 | 9 << 3 | 4, 1 << 16)
        model.load_row(2, 136, 0)
        model.load_row(3, 136, 0)
        self.assertEqual(model.push(9, 1, 272, 5, ZERO_SAMPLES), sdm.OVERLAPPED)
        model.write_register(sdm.CTRL, 2)
        self.assertEqual(model.push(9, 1, 272, 5, ZERO_SAMPLES), sdm.SINGLE1)

    def test_masks(self):
        model = SdmModel()
        model.write_register(sdm.CTRL, 3)
        for trp in range(2):
            for sym in range(14):
                model.load_row(4 + trp, sym << 3, MASK64)
        for bank in range(4):
            for group in range(32):
                model.load_row(bank, group, 0)
        model.write_register(sdm.DMRS0, 1 << 2 | 0x555 << 16)
        model.write_register(sdm.PTRS1, 1 << 3 | 3 << 16 | 2 << 20 | 6 << 24)
        model.write_register(sdm.CSI1, 1 << 5 | 0x0F0 << 16)
        self.assertEqual(model.push(2, 0, 7, 4, ZERO_SAMPLES), sdm.SINGLE1)
        self.assertEqual(model.push(2, 0, 7, 5, ZERO_SAMPLES), sdm.OVERLAPPED)
        self.assertEqual(model.push(3, 0, 6, 3, ZERO_SAMPLES), sdm.SINGLE0)
        self.assertEqual(model.push(3, 0, 14, 3, ZERO_SAMPLES), sdm.SINGLE0)
        self.assertEqual(model.push(3, 0, 4, 3, ZERO_SAMPLES), sdm.OVERLAPPED)
        self.assertEqual(model.push(3, 0, 6, 2, ZERO_SAMPLES), sdm.OVERLAPPED)
        self.assertEqual(model.push(5, 0, 0, 7, ZERO_SAMPLES), sdm.UNSCHEDULED)
        self.assertEqual(model.push(5, 0, 0, 8, ZERO_SAMPLES), sdm.OVERLAPPED)
        # period code 0 masks every RB
        model.write_register(sdm.PTRS0, 1 << 3 | 9 << 16 | 0 << 20 | 5 << 24)
        self.assertEqual(model.push(3, 0, 13, 9, ZERO_SAMPLES), sdm.SINGLE1)

    def test_csi_exempt(self):
        model = SdmModel()
        model.write_register(sdm.CTRL, 3)
        for trp in range(2):
            model.load_row(4 + trp, 5 << 3, MASK64)
        for bank in range(4):
            model.load_row(bank, 1, 0)
        model.write_register(sdm.DMRS0, 1 << 5 | 1 << 20)
        expected = {0: sdm.UNSCHEDULED, 1: sdm.SINGLE0, 2: sdm.SINGLE1, 3: sdm.OVERLAPPED}
        for code, element_class in expected.items():
            model.write_register(sdm.CSI0, 1 << 5 | 0x030 << 16 | code << 14)
            self.assertEqual(model.read_register(sdm.CSI0), 1 << 5 | 0x030 << 16 | code << 14)
            self.assertEqual(model.push(5, 0, 2, 5, ZERO_SAMPLES), element_class)
            # DMRS still masks TRP0 on subcarrier 4
            self.assertEqual(model.push(5, 0, 2, 4, ZERO_SAMPLES),
                             sdm.SINGLE1 if code & 2 else sdm.UNSCHEDULED)
        # An exemption in one pattern leaves the other pattern's mask
        model.write_register(sdm.CSI1, 1 << 5 | 0x020 << 16)
        self.assertEqual(model.push(5, 0, 2, 5, ZERO_SAMPLES), sdm.UNSCHEDULED)
        self.assertEqual(model.push(5, 0, 2, 4, ZERO_SAMPLES), sdm.SINGLE1)

    def test_overlapped_banks(self):
        model = SdmModel()
        model.write_register(sdm.CTRL, 3)
        model.write_register(sdm.CW_CFG0, 64 | 0 << 20)
        model.write_register(sdm.CW_CFG1, 64 | 0 << 20)
        model.load_row(4, 0, 1 << 3)
        model.load_row(5, 0, 1 << 3)
        model.load_row(2, 1, sdm.identity_row(1024))
        model.load_row(3, 1, sdm.identity_row(1024, gain=-128))
        model.push(0, 0, 3, 0, [(160, -40)] + [(0, 0)] * 3)
        self.assertEqual(model.streams[0].window, six_bit([10, -2]))
        self.assertEqual(model.streams[1].window, six_bit([-10, 3]))


# ------------------------------------------------------------------------------
# Workload
# ------------------------------------------------------------------------------

class WorkloadTest(unittest.TestCase):

    def test_generator(self):
        lcg = sdm.Lcg(1)
        self.assertEqual(lcg.next(), 1015568748)
        lcg = sdm.Lcg(1)
        self.assertEqual(lcg.signed(10), 242)

    def test_statistics(self):
        # By hand: unscheduled = DMRS 2*273*6 + CSI 273*4 + PTRS 12*(24 + 20) = 4896
        # overlapped = DMRS symbols 2*576 + symbol 5 (768 - 48) + 11*(1152 - 48) = 14016
        model = SdmModel()
        model.run(sdm.workload())
        counts = model.statistics
        self.assertEqual(counts["elements"], 14 * 273 * 12)
        self.assertEqual(counts[sdm.UNSCHEDULED], 4896)
        self.assertEqual(counts[sdm.OVERLAPPED], 14016)
        self.assertEqual(counts["layers"], 54984)
        self.assertEqual(counts["bitmap_loads"], 140)
        self.assertEqual(len(model.words(0)), 64 * 336)
        self.assertEqual(len(model.words(1)), 56 * 265)
        self.assertEqual(model.open_llrs(0) + model.open_llrs(1), 0)
        self.assertEqual(model.read_register(sdm.STATUS), 0)

    def test_case_files_current(self):
        directory = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                 "tests", "cases")
        for name in ("basic", "close", "errors"):
            model = SdmModel()
            model.run(sdm.CASES[name]())
            expected = []
            for trp in range(2):
                expected += ["%d %016x %d" % (trp, data, last) for data, last in model.words(trp)]
            expected.append("S %02x" % model.read_register(sdm.STATUS))
            with open(os.path.join(directory, name + ".expect")) as handle:
                stored = [line.strip() for line in handle if not line.startswith("#")]
            self.assertEqual(stored, expected, name)


if __name__ == "__main__":
    unittest.main()
