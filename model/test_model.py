import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import txbf_model as model


IDENTITY = [[(1024 if row == col else 0, 0) for col in range(4)] for row in range(4)]


class IntegerHelpers(unittest.TestCase):

    def test_rne_ties_go_to_even(self):
        self.assertEqual(model.rne(512, 10), 0)
        self.assertEqual(model.rne(1536, 10), 2)
        self.assertEqual(model.rne(2560, 10), 2)
        self.assertEqual(model.rne(-512, 10), 0)
        self.assertEqual(model.rne(-1536, 10), -2)
        self.assertEqual(model.rne(-2560, 10), -2)

    def test_rne_off_ties(self):
        self.assertEqual(model.rne(513, 10), 1)
        self.assertEqual(model.rne(511, 10), 0)
        self.assertEqual(model.rne(-513, 10), -1)
        self.assertEqual(model.rne(-511, 10), 0)
        self.assertEqual(model.rne(2047, 12), 0)
        self.assertEqual(model.rne(2049, 12), 1)

    def test_sat_both_ends(self):
        self.assertEqual(model.sat(8191, 14), 8191)
        self.assertEqual(model.sat(8192, 14), 8191)
        self.assertEqual(model.sat(-8192, 14), -8192)
        self.assertEqual(model.sat(-8193, 14), -8192)
        self.assertEqual(model.sat(2048, 12), 2047)
        self.assertEqual(model.sat(-2049, 12), -2048)


class Tables(unittest.TestCase):

    def test_trig_table(self):
        self.assertEqual(len(model.TRIG_TABLE), 257)
        self.assertEqual(model.TRIG_TABLE[0], 0)
        self.assertEqual(model.TRIG_TABLE[128], 2896)
        self.assertEqual(model.TRIG_TABLE[256], 4096)
        self.assertEqual(model.TRIG_TABLE, tuple(sorted(model.TRIG_TABLE)))

    def test_csd_table(self):
        self.assertEqual(len(model.CSD_TABLE), 513)
        self.assertEqual(model.CSD_TABLE[0], 0)
        self.assertEqual(model.CSD_TABLE[256], 2896)
        self.assertEqual(model.CSD_TABLE[512], 4096)
        for index in range(257):
            self.assertEqual(model.CSD_TABLE[2 * index], model.TRIG_TABLE[index])

    def test_quadrants(self):
        self.assertEqual(model.phi_cos_sin(0), (4096, 0))
        self.assertEqual(model.phi_cos_sin(256), (0, 4096))
        self.assertEqual(model.phi_cos_sin(512), (-4096, 0))
        self.assertEqual(model.phi_cos_sin(768), (0, -4096))
        self.assertEqual(model.csd_cos_sin(512), (0, 4096))
        self.assertEqual(model.csd_cos_sin(1024), (-4096, 0))
        self.assertEqual(model.csd_cos_sin(1536), (0, -4096))


class Report(unittest.TestCase):

    def test_group_bits(self):
        self.assertEqual(model.group_bits(4, 3), 96)
        self.assertEqual(model.group_bits(1, 0), 18)
        self.assertEqual(model.group_bits(2, 1), 50)
        self.assertEqual(model.group_bits(3, 2), 72)
        self.assertEqual(model.data_beat_count(512, 4, 3), 768)
        self.assertEqual(model.data_beat_count(1, 1, 0), 1)
        self.assertEqual(model.data_beat_count(4, 1, 0), 2)

    def test_header_fields(self):
        word = model.pack_header(300, 200, 3, 2, 0x1234)
        self.assertEqual(word & 0x3FF, 300)
        self.assertEqual((word >> 16) & 0x1FF, 200)
        self.assertEqual((word >> 32) & 7, 3)
        self.assertEqual((word >> 36) & 7, 2)
        self.assertEqual(word >> 48, 0x1234)
        reserved = word | (0x3F << 10) | (0x7F << 25) | (1 << 35) | (0x1FF << 39)
        self.assertEqual(model.parse_header(reserved), model.parse_header(word))
        self.assertEqual(model.check_header(reserved), model.ERR_NONE)

    def test_header_errors(self):
        self.assertEqual(model.check_header(model.pack_header(0, 0, 1, 0)), model.ERR_GROUPS)
        self.assertEqual(model.check_header(model.pack_header(513, 0, 1, 0)), model.ERR_GROUPS)
        self.assertEqual(model.check_header(model.pack_header(512, 0, 1, 0)), model.ERR_NONE)
        self.assertEqual(model.check_header(model.pack_header(12, 500, 1, 0)), model.ERR_NONE)
        self.assertEqual(model.check_header(model.pack_header(13, 500, 1, 0)), model.ERR_RANGE)
        self.assertEqual(model.check_header(model.pack_header(1, 0, 0, 0)), model.ERR_NC)
        self.assertEqual(model.check_header(model.pack_header(1, 0, 5, 0)), model.ERR_NC)
        self.assertEqual(model.check_header(model.pack_header(1, 0, 4, 4)), model.ERR_CODEBOOK)
        self.assertEqual(model.check_header(model.pack_header(0, 0, 0, 7)), model.ERR_GROUPS)

    def test_angle_codes(self):
        self.assertEqual(model.phi_code(0, 4), 32)
        self.assertEqual(model.phi_code(15, 4), 992)
        self.assertEqual(model.phi_code(511, 9), 1023)
        self.assertEqual(model.psi_code(0, 2), 32)
        self.assertEqual(model.psi_code(3, 2), 224)
        self.assertEqual(model.psi_code(127, 7), 255)

    def test_round_trip(self):
        rng = random.Random(3)
        for codebook in model.CODEBOOKS:
            for nc in (1, 2, 3, 4):
                groups = rng.randrange(1, 40)
                angles = [model.random_angles(rng, nc, codebook) for _ in range(groups)]
                beats = model.pack_report(groups, 10, nc, codebook, 0xABCD, angles)
                self.assertEqual(len(beats), 1 + model.data_beat_count(groups, nc, codebook))
                outcomes = model.ingest_stream(model.frame_report(beats))
                self.assertEqual(len(outcomes), 1)
                report = outcomes[0]
                self.assertIsInstance(report, model.Report)
                self.assertEqual(report.header, model.Header(groups, 10, nc, codebook, 0xABCD))
                expected = [model.make_record(group, nc, codebook) for group in angles]
                self.assertEqual(report.records, expected)

    def test_bit_packing_order(self):
        angles = [[1, 0, 0, 0, 0, 2], [3, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 1]]
        beats = model.pack_report(4, 0, 1, 0, 0, angles)
        stream = beats[1] | (beats[2] << 64)
        self.assertEqual(stream & 0xF, 1)
        self.assertEqual((stream >> 16) & 0x3, 2)
        self.assertEqual((stream >> 18) & 0xF, 3)
        self.assertEqual((stream >> 70) & 0x3, 1)
        self.assertEqual(beats[2] >> 8, 0)

    def test_record_layout(self):
        angles = [5, 100, 300, 17, 90, 127, 11, 400, 64, 3, 255, 77]
        record = model.make_record(angles, 4, 3)
        self.assertEqual(record & 0x3FF, 11)
        self.assertEqual((record >> 30) & 0x3FF, 35)
        self.assertEqual((record >> 110) & 0x3FF, 155)
        self.assertEqual(record >> 120, 0)
        short = model.make_record(angles[:6], 1, 3)
        self.assertEqual(short >> 60, 0)
        self.assertEqual(model.staging_address(300), (1, 44))


class Ingest(unittest.TestCase):

    def good_report(self, tag=1, groups=5):
        angles = [[0] * 12 for _ in range(groups)]
        return model.frame_report(model.pack_report(groups, 0, 4, 3, tag, angles))

    def errors(self, beats):
        return [outcome.error for outcome in model.ingest_stream(beats)
                if isinstance(outcome, model.Drop)]

    def test_hunt_discards_until_first(self):
        report = self.good_report()
        outcomes = model.ingest_stream([(0x1234, False, False), (0, False, True)] + report)
        self.assertEqual(len(outcomes), 1)
        self.assertIsInstance(outcomes[0], model.Report)

    def test_bad_header_drops_until_first(self):
        bad = [(model.pack_header(0, 0, 4, 3), True, False), (0, False, False), (0, False, True)]
        outcomes = model.ingest_stream(bad + self.good_report())
        self.assertEqual(outcomes[0].error, model.ERR_GROUPS)
        self.assertIsInstance(outcomes[1], model.Report)

    def test_short(self):
        report = self.good_report()
        short = report[:3]
        short[-1] = (short[-1][0], False, True)
        outcomes = model.ingest_stream(short + self.good_report(tag=2))
        self.assertEqual(outcomes[0].error, model.ERR_SHORT)
        self.assertEqual(outcomes[1].header.tag, 2)

    def test_header_with_last_is_short(self):
        beat = (model.pack_header(1, 0, 1, 0), True, True)
        self.assertEqual(self.errors([beat]), [model.ERR_SHORT])

    def test_long(self):
        report = self.good_report()
        report[-1] = (report[-1][0], False, False)
        tail = [(0, False, False), (0, False, True)]
        outcomes = model.ingest_stream(report + tail + self.good_report(tag=3))
        self.assertEqual(outcomes[0].error, model.ERR_LONG)
        self.assertEqual(len(outcomes), 2)
        self.assertEqual(outcomes[1].header.tag, 3)

    def test_header_inside_report(self):
        report = self.good_report(tag=4)
        outcomes = model.ingest_stream(report[:4] + self.good_report(tag=5))
        self.assertEqual(outcomes[0].error, model.ERR_HEADER)
        self.assertEqual(outcomes[0].header.tag, 4)
        self.assertEqual(outcomes[1].header.tag, 5)

    def test_decode_report_entries(self):
        angles = [[0] * 6, [3] * 6]
        beats = model.pack_report(2, 510, 1, 0, 0, angles)
        report = model.ingest_stream(model.frame_report(beats))[0]
        writes = model.decode_report(report)
        self.assertEqual([entry for entry, _ in writes], [510, 511])


class Decoder(unittest.TestCase):

    def test_zero_angles_give_identity(self):
        for nc in (1, 2, 3, 4):
            expected = [[IDENTITY[row][col] if col < nc else (0, 0) for col in range(4)]
                        for row in range(4)]
            self.assertEqual(model.decode_record(0, nc), expected)

    def test_column_masking(self):
        record = model.make_record([1, 2, 3, 1, 2, 3, 4, 5, 6, 7, 8, 9], 4, 3)
        full = model.decode_record(record, 4)
        partial = model.decode_record(record, 2)
        for row in range(4):
            self.assertEqual(partial[row][:2], full[row][:2])
            self.assertEqual(partial[row][2:], [(0, 0), (0, 0)])

    def test_missing_angles_are_identity(self):
        rng = random.Random(5)
        for _ in range(50):
            angles = model.random_angles(rng, 4, 3)
            short = model.make_record(angles[:6], 1, 3)
            self.assertEqual(model.decode_record(short, 1),
                             model.decode_record(model.make_record(angles, 4, 3), 1))

    def test_single_angles(self):
        self.assertEqual(model.decode_record(256, 1)[0][0], (0, 1024))
        matrix = model.decode_record(128 << 30, 1)
        self.assertEqual([matrix[row][0] for row in range(4)], [(724, 0), (724, 0), (0, 0), (0, 0)])

    def test_entry_layout(self):
        matrix = [[(0, 0)] * 4 for _ in range(4)]
        matrix[1][2] = (1, -1)
        word = model.pack_entry(matrix)
        self.assertEqual(word, (1 << 216) | (0xFFF << 228))
        self.assertEqual(model.entry_slices(word), [0, (1 << 88) | (0xFFF << 100), 0])
        rng = random.Random(9)
        for _ in range(20):
            matrix = [[(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(4)]
                      for _ in range(4)]
            self.assertEqual(model.unpack_entry(model.pack_entry(matrix)), matrix)


class FloatAgreement(unittest.TestCase):

    def test_random_groups(self):
        result = model.float_survey(150, seed=11)
        for (codebook, nc), worst in result.items():
            self.assertLessEqual(worst, model.FLOAT_BOUND_LSB, (codebook, nc))

    def test_corrupted_angle_fails(self):
        angles = [5, 100, 300, 17, 90, 127, 11, 400, 64, 3, 255, 77]
        record = model.make_record(angles, 4, 3)
        model.check_float(record, 4)
        corrupted = record ^ (1 << (30 + 6))
        with self.assertRaises(AssertionError):
            model.check_float(corrupted, 4, reference_record=record)


class Sequencer(unittest.TestCase):

    def test_groups(self):
        self.assertEqual(model.tone_group(-1012), 0)
        self.assertEqual(model.tone_group(-1009), 0)
        self.assertEqual(model.tone_group(-1008), 1)
        self.assertEqual(model.tone_group(-516), 124)
        self.assertEqual(model.tone_group(-509), 124)
        self.assertEqual(model.tone_group(-508), 125)
        self.assertEqual(model.tone_group(-12), 249)
        self.assertEqual(model.tone_group(12), 250)
        self.assertEqual(model.tone_group(508), 374)
        self.assertEqual(model.tone_group(515), 374)
        self.assertEqual(model.tone_group(516), 375)
        self.assertEqual(model.tone_group(1012), 499)

    # IEEE Std 802.11ax-2021, HE Compressed Beamforming Report field: at Ng = 4 an 80 MHz report carries
    # -500:4:-4 and 4:4:500, and a 160 MHz report that list of each segment shifted by -512 and +512.
    def test_groups_follow_report_list(self):
        segment = list(range(-500, -3, 4)) + list(range(4, 501, 4))
        subcarriers = [k - 512 for k in segment] + [k + 512 for k in segment]
        self.assertEqual(len(subcarriers), 500)
        for group, k in enumerate(subcarriers):
            for tone in range(k, k + 4):
                if model.is_used_tone(tone):
                    self.assertEqual(model.tone_group(tone), group, tone)

    def test_groups_per_ru(self):
        ends = list(model.RU_START[1:]) + [model.USED_TONE_MAX + 1]
        touched = 0
        for start, end in zip(model.RU_START, ends):
            groups = {model.tone_group(k) for k in range(start, end) if model.is_used_tone(k)}
            self.assertLessEqual(max(groups) - model.tone_group(start), 7)
            touched += len(groups)
        self.assertEqual(touched, 554)

    def test_start_tones(self):
        self.assertEqual(model.RU_COUNT, 74)
        self.assertEqual(list(model.RU_START), sorted(set(model.RU_START)))
        for gap in (-1012, -770, -495, -253, 12, 254, 529, 771):
            self.assertEqual(model.RU_START[model.ru_of_tone(gap)], gap)
        self.assertEqual(model.ru_of_tone(-771), 8)
        self.assertEqual(model.ru_of_tone(-12), 36)
        self.assertEqual(model.ru_of_tone(1012), 73)

    def test_unused_tones(self):
        ru_map = model.full_band_ru_map(4)
        for k in (-1024, -1013, -11, 0, 11, 1013, 1023):
            self.assertIsNone(model.tone_entry(k, ru_map))
            self.assertEqual(model.process_tone(model.pack_tone([(100, 100)] * 4), k, ru_map,
                                                [0] * 4, [0] * 512), 0)

    def test_full_band_entry_is_group(self):
        ru_map = model.full_band_ru_map(2)
        for k in list(range(-1012, -11)) + list(range(12, 1013)):
            self.assertEqual(model.tone_entry(k, ru_map), (model.tone_group(k), 2))

    def test_entry_wraps(self):
        ru_map = [(0, 1)] * model.RU_COUNT
        ru_map[1] = (511, 1)
        self.assertEqual(model.tone_entry(-985, ru_map), (511, 1))
        self.assertEqual(model.tone_entry(-984, ru_map), (0, 1))

    def test_port_pattern(self):
        ru_map = model.full_band_ru_map(1)
        self.assertEqual(model.tone_entry(2048 - 100, ru_map), model.tone_entry(-100, ru_map))


class Mapper(unittest.TestCase):

    def test_identity_passes_samples(self):
        rng = random.Random(1)
        for _ in range(100):
            samples = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(4)]
            self.assertEqual(model.map_tone(IDENTITY, samples, 4), samples)

    def test_stream_masking(self):
        samples = [(100, -100), (200, 50), (-7, 9), (2047, -2048)]
        full = [[(512, 0)] * 4 for _ in range(4)]
        self.assertEqual(model.map_tone(IDENTITY, samples, 2), samples[:2] + [(0, 0), (0, 0)])
        self.assertEqual(model.map_tone(full, samples, 1), [(50, -50)] * 4)
        self.assertEqual(model.map_tone(full, samples, 0), [(0, 0)] * 4)

    def test_complex_product(self):
        matrix = [[(0, 0)] * 4 for _ in range(4)]
        matrix[0][0] = (0, 1024)
        self.assertEqual(model.map_tone(matrix, [(3, 5)] + [(0, 0)] * 3, 1)[0], (-5, 3))

    def test_rounding_and_saturation(self):
        matrix = [[(0, 0)] * 4 for _ in range(4)]
        matrix[0][0] = (1, 0)
        outputs = model.map_tone(matrix, [(512, -1536)] + [(0, 0)] * 3, 1)
        self.assertEqual(outputs[0], (0, -2))
        low = [[(-2048, 0)] * 4 for _ in range(4)]
        self.assertEqual(model.map_tone(low, [(-2048, 2047)] * 4, 4)[0], (8191, -8192))
        self.assertEqual(model.map_tone(low, [(2047, -2048)] * 4, 4)[0], (-8192, 8191))
        self.assertEqual(model.map_tone(low, [(-2048, 0)] + [(0, 0)] * 3, 4)[0], (4096, 0))


class Csd(unittest.TestCase):

    def test_phase(self):
        self.assertEqual(model.csd_phase(100, 0), 0)
        self.assertEqual(model.csd_phase(-1, 1), 2047)
        self.assertEqual(model.csd_phase(-1012, 2016), (-1012 * 2016) % 2048)
        self.assertEqual(model.csd_phase(1023, 2047), (1023 * 2047) % 2048)

    def test_zero_shift_is_identity(self):
        rng = random.Random(2)
        for _ in range(200):
            sample = (rng.randrange(-8192, 8192), rng.randrange(-8192, 8192))
            self.assertEqual(model.csd_rotate(sample, model.csd_phase(rng.randrange(-1012, 1013), 0)),
                             sample)

    def test_quarter_turns(self):
        self.assertEqual(model.csd_rotate((100, 30), 512), (30, -100))
        self.assertEqual(model.csd_rotate((100, 30), 1024), (-100, -30))
        self.assertEqual(model.csd_rotate((100, 30), 1536), (-30, 100))
        self.assertEqual(model.csd_rotate((-8192, 5), 512), (5, 8191))
        self.assertEqual(model.csd_rotate((-8192, -8192), 1024), (8191, 8191))

    def test_against_float(self):
        rng = random.Random(4)
        for _ in range(500):
            sample = (rng.randrange(-6000, 6000), rng.randrange(-6000, 6000))
            phase = rng.randrange(2048)
            exact = complex(*sample) * complex(model.math.cos(model.math.pi * phase / 1024),
                                               -model.math.sin(model.math.pi * phase / 1024))
            real, imag = model.csd_rotate(sample, phase)
            self.assertLessEqual(abs(real - exact.real), 2.0)
            self.assertLessEqual(abs(imag - exact.imag), 2.0)


class WholeTone(unittest.TestCase):

    def test_port_words(self):
        samples = [(1, -1), (-2048, 2047), (0, 5), (-3, 0)]
        word = model.pack_tone(samples)
        self.assertEqual(word & 0xFFFFFF, 0xFFF001)
        self.assertEqual(model.unpack_tone(word), samples)
        chains = [(1, -1), (-8192, 8191), (0, 5), (-3, 0)]
        word = model.pack_chain(chains)
        self.assertEqual(word & 0xFFFFFFF, 0xFFFC001)
        self.assertEqual(model.unpack_chain(word), chains)

    def test_identity_tone(self):
        store = [model.pack_entry(IDENTITY)] * 512
        ru_map = model.full_band_ru_map(4)
        samples = [(100, -200), (-2048, 2047), (7, 0), (0, -1)]
        chain = model.process_tone(model.pack_tone(samples), -500, ru_map, [0] * 4, store)
        self.assertEqual(model.unpack_chain(chain), samples)

    def test_nss_zero(self):
        ru_map = [(0, 0)] * model.RU_COUNT
        self.assertEqual(model.process_tone(model.pack_tone([(5, 5)] * 4), 300, ru_map,
                                            [0] * 4, {}), 0)

    def test_csd_per_chain(self):
        store = {model.tone_group(12): model.pack_entry(IDENTITY)}
        ru_map = model.full_band_ru_map(4)
        samples = [(100, 30)] * 4
        shifts = [0, 512 // 4, 2048 - 128, 0]
        chain = model.process_tone(model.pack_tone(samples), 12, ru_map, shifts, store)
        phases = [model.csd_phase(12, shift) for shift in shifts]
        self.assertEqual(phases, [0, 1536, 512, 0])
        self.assertEqual(model.unpack_chain(chain), [(100, 30), (-30, 100), (30, -100), (100, 30)])


if __name__ == "__main__":
    unittest.main()
