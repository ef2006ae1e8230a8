# =============================================================================
# test_model.py : round trips and directed rules of the model
# =============================================================================

import collections
import functools
import random
import unittest

import band_decoder
import band_model
import bank_demand
import cases
import input_rate
from band_model import BandModel, Transfer, WHITE, config_word, word_hash, word_key

SYMBOLS = cases.SYMBOLS


@functools.lru_cache(maxsize=None)
def built(name):
    return cases.build(name, record=True)


def committed(name):
    directory = cases.CASE_DIRECTORY
    transfers = [band_model.entry_transfer(entry)
                 for entry in cases.read_entries(directory / f"{name}.in.hex")]
    output = [(entry & band_model.WORD_MASK, bool(entry >> 32))
              for entry in cases.read_entries(directory / f"{name}.out.hex")]
    return transfers, output


def record_at(case, plane, row, column):
    for record in case.model.words:
        if (record.plane, record.row, record.column) == (plane, row, column):
            return record
    raise KeyError((plane, row, column))


def plane_rows(case, plane):
    return sorted({record.row for record in case.model.words
                   if record.plane == plane})


def raised_flags(transfers):
    model = BandModel(SYMBOLS)
    raised = 0
    for transfer in transfers:
        model.feed(*transfer)
        raised |= model.status
    return raised


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

class CaseFiles(unittest.TestCase):

    def test_files_equal_fresh_generation(self):
        # The committed files were written by release 1.0, whose status line
        # holds every flag that the case raises, band starts or not.
        for name in cases.CASES:
            with self.subTest(case=name):
                case = built(name)
                directory = cases.CASE_DIRECTORY
                sticky = dict(case.summary, status=raised_flags(case.transfers))
                self.assertEqual((directory / f"{name}.in.hex").read_text(),
                                 cases.render_input(case))
                self.assertEqual((directory / f"{name}.out.hex").read_text(),
                                 cases.render_output(case._replace(summary=sticky)))

    def test_defaults_case_has_no_configuration(self):
        transfers, _ = committed("defaults")
        self.assertFalse(any(transfer.config for transfer in transfers))

    def test_committed_output_is_model_output(self):
        for name in cases.CASES:
            with self.subTest(case=name):
                transfers, output = committed(name)
                self.assertEqual(BandModel(SYMBOLS).run(transfers), output)

    def test_every_case_starts_with_full_configuration(self):
        length = 4 + 2 * SYMBOLS
        for name in cases.CASES:
            if name == "defaults":
                continue
            with self.subTest(case=name):
                transfers, _ = committed(name)
                head = transfers[:length]
                self.assertTrue(all(transfer.config for transfer in head))
                self.assertEqual([transfer.row_end for transfer in head],
                                 [False] * (length - 1) + [True])
                written = {(word >> 28, (word >> 21) & 0x7F)
                           for word, *_ in head}
                expected = ({(0, index) for index in range(4)}
                            | {(target, index) for target in (1, 2)
                               for index in range(SYMBOLS)})
                self.assertEqual(written, expected)

    def test_workload_sizes(self):
        halftone = built("halftone")
        self.assertGreaterEqual(halftone.summary["pixel_words"], 10000)
        self.assertGreater(halftone.summary["tokens"]["copy"], 0)
        planes, _ = band_decoder.input_planes(built("white").transfers)
        words = [word for row in planes[0] for word in row]
        self.assertGreaterEqual(words.count(WHITE) / len(words), 0.9)
        literals = built("literals")
        self.assertEqual(literals.summary["match_words"],
                         literals.summary["pixel_words"])
        self.assertLessEqual(built("mixed").summary["pixel_words"], 6000)


# -----------------------------------------------------------------------------
# Round trips
# -----------------------------------------------------------------------------

class RoundTrip(unittest.TestCase):

    def test_every_case_decodes_to_its_input(self):
        for name in cases.CASES:
            with self.subTest(case=name):
                transfers, output = committed(name)
                self.assertTrue(band_decoder.round_trip(transfers, output, SYMBOLS))

    def test_flipped_bit_fails(self):
        # Break one stream to show that the check can fail
        for name, index in (("small", 0), ("halftone", 500)):
            with self.subTest(case=name):
                transfers, output = committed(name)
                broken = list(output)
                data, last = broken[index]
                broken[index] = (data ^ (1 << 30), last)
                self.assertFalse(band_decoder.round_trip(transfers, broken, SYMBOLS))

    def test_random_planes(self):
        generator = random.Random(11)
        for trial in range(6):
            with self.subTest(trial=trial):
                width = generator.randrange(3, 40)
                stream = cases.Stream()
                stream.configure(width, generator.randrange(1, 16),
                                 generator.randrange(-256, 256),
                                 generator.randrange(-256, 256),
                                 cases.fixed_tables())
                base = [cases.random_word(generator) for _ in range(width)]
                rows = []
                for _ in range(generator.randrange(4, 20)):
                    row = [generator.choice((word, WHITE, band_model.BLACK,
                                             cases.random_word(generator)))
                           for word in base]
                    rows.append(row)
                    base = row[1:] + row[:1] if generator.random() < 0.3 else row
                stream.plane(rows)
                output = BandModel(SYMBOLS).run(stream.transfers)
                self.assertTrue(band_decoder.round_trip(stream.transfers, output, SYMBOLS))


# -----------------------------------------------------------------------------
# Configuration between planes
# -----------------------------------------------------------------------------

class TablesBetweenPlanes(unittest.TestCase):

    # Tables case planes: 0 starts the band, 1 follows a full packet, 2
    # follows a packet that its first pixel word cuts short.

    def test_planes_share_one_band(self):
        transfers, _ = committed("tables")
        pixels = [transfer for transfer in transfers if not transfer.config]
        self.assertEqual(sum(transfer.plane_end for transfer in pixels), 3)
        self.assertTrue(pixels[0].band_start)
        self.assertFalse(any(transfer.band_start for transfer in pixels[1:]))

    def test_packets_change_tables_between_planes(self):
        transfers, _ = committed("tables")
        _, packets = band_decoder.input_planes(transfers, SYMBOLS)
        self.assertEqual([plane for plane, _ in packets], [0, 1, 2])
        configuration = band_decoder.Configuration(SYMBOLS)
        seen = []
        for _, words in packets:
            for word in words:
                configuration.apply(word)
            seen.append((configuration.shift0, configuration.shift1,
                         list(configuration.tables[1]), list(configuration.tables[2])))
        self.assertNotEqual(seen[0][:3], seen[1][:3])
        self.assertEqual(seen[1][3], seen[0][3])
        self.assertEqual(seen[2][:3], seen[1][:3])
        self.assertNotEqual(seen[2][3], seen[1][3])

        last = max(index for index, transfer in enumerate(transfers) if transfer.config)
        self.assertFalse(transfers[last].row_end)
        self.assertFalse(transfers[last + 1].config)

    def test_copies_reach_back_across_new_tables(self):
        case = built("tables")
        for plane in (1, 2):
            with self.subTest(plane=plane):
                first = plane_rows(case, plane)[0]
                back = {(token.distance, token.shift) for token in case.model.tokens
                        if token.plane == plane and token.kind == "copy"
                        and token.row - token.distance < first}
                self.assertIn((6, 7), back)

    def test_cut_packet_applied_late_fails(self):
        # A decoder that waits for pix_row_end never applies the cut packet
        transfers, output = committed("tables")
        planes, packets = band_decoder.input_planes(transfers, SYMBOLS)
        late = [(plane, words) for plane, words in packets if plane != 2]
        try:
            decoded = band_decoder.decode(output, late, SYMBOLS)
        except band_decoder.DecodeError:
            decoded = None
        self.assertNotEqual(decoded, planes)


# -----------------------------------------------------------------------------
# Reset, BIST and stale memories
# -----------------------------------------------------------------------------

class ResetAndBist(unittest.TestCase):

    def test_same_output_after_reset_and_bist(self):
        transfers, output = committed("small")
        model = BandModel(SYMBOLS)
        model.run(committed("mixed")[0])
        model.bist()
        self.assertEqual(model.run(transfers), output)
        model.run(committed("halftone")[0][:3000])
        model.reset()
        self.assertEqual(model.run(transfers), output)

    def test_stale_memory_has_no_effect(self):
        transfers, output = committed("mixed")
        generator = random.Random(13)
        model = BandModel(SYMBOLS)
        for bank in model.history + model.links:
            bank[:] = [generator.getrandbits(32) for _ in bank]
        self.assertEqual(model.run(transfers), output)

    def test_bist_keeps_configuration(self):
        model = BandModel(SYMBOLS)
        model.run(committed("small")[0])
        model.bist()
        self.assertEqual((model.width, model.period, model.shift0, model.shift1),
                         (16, 2, 5, -11))
        self.assertFalse(any(model.row_valid))
        self.assertFalse(any(any(bank) for bank in model.heads))


# -----------------------------------------------------------------------------
# Framing
# -----------------------------------------------------------------------------

class Framing(unittest.TestCase):

    def run_words(self, transfers):
        model = BandModel(SYMBOLS, record=True)
        model.run([Transfer(config_word(0, 0, 4), True, False, True)] + transfers)
        return model

    def test_short_row_is_padded(self):
        model = self.run_words([Transfer(0x11, row_end=True),
                                Transfer(0x12, plane_end=True)])
        self.assertEqual([record.word for record in model.words],
                         [0x11, 0, 0, 0, 0x12, 0, 0, 0])
        self.assertTrue(model.status & band_model.ROW_SHORT)

    def test_long_row_is_cut(self):
        words = [Transfer(0x20 + index) for index in range(6)]
        words[5] = Transfer(0x25, row_end=True)
        model = self.run_words(words + [Transfer(0x30, plane_end=True)])
        self.assertEqual([record.word for record in model.words],
                         [0x20, 0x21, 0x22, 0x23, 0x30, 0, 0, 0])
        self.assertTrue(model.status & band_model.ROW_LONG)

    def test_dropped_word_ends_plane(self):
        words = [Transfer(0x20 + index) for index in range(5)]
        words[4] = Transfer(0x24, plane_end=True)
        model = self.run_words(words)
        self.assertFalse(model.plane_open)
        self.assertEqual(model.tokens[-1].kind, "end")

    def test_packet_inside_plane_is_dropped(self):
        model = self.run_words([Transfer(0x11, row_end=True),
                                Transfer(config_word(0, 0, 2), True),
                                Transfer(config_word(0, 1, 5), True, row_end=True),
                                Transfer(0x12, plane_end=True)])
        self.assertEqual((model.width, model.period), (4, 1))
        self.assertTrue(model.status & band_model.CONFIG_IN_PLANE)

    def test_band_start_inside_plane_is_ignored(self):
        model = self.run_words([Transfer(0x11, band_start=True, row_end=True),
                                Transfer(0x12, band_start=True, plane_end=True)])
        self.assertEqual([record.row for record in model.words], [0] * 4 + [1] * 4)
        self.assertTrue(model.status & band_model.BAND_IN_PLANE)

    def test_out_of_range_word_changes_nothing(self):
        model = BandModel(SYMBOLS)
        for word in (config_word(0, 1, 0), config_word(0, 1, 16),
                     config_word(0, 0, 257), config_word(0, 4, 1),
                     config_word(0, 2, 512), config_word(0, 3, 512),
                     config_word(0, 2, (1 << 21) - 1), config_word(0, 3, (1 << 21) - 1),
                     config_word(1, SYMBOLS, 0), config_word(2, 0, 17 << 16),
                     config_word(3, 0, 0)):
            model.feed(word, config=True, row_end=True)
        self.assertEqual((model.width, model.period), (256, 1))
        self.assertEqual((model.shift0, model.shift1), (0, 0))
        self.assertEqual(model.length_table, band_model.reset_table(SYMBOLS))
        self.assertEqual(model.offset_table, band_model.reset_table(SYMBOLS))
        self.assertTrue(model.status & band_model.CONFIG_ERROR)

    def test_largest_shift_is_taken(self):
        model = BandModel(SYMBOLS)
        for index in (2, 3):
            model.feed(config_word(0, index, 511), config=True, row_end=True)
        self.assertEqual((model.shift0, model.shift1), (-1, -1))
        self.assertFalse(model.status & band_model.CONFIG_ERROR)

    def test_mixed_sets_every_status_bit(self):
        case = built("mixed")
        self.assertEqual(raised_flags(case.transfers), band_model.BAND_FLAGS)
        self.assertEqual(case.summary["status"], 0)


# -----------------------------------------------------------------------------
# Status bits cleared by a band start
# -----------------------------------------------------------------------------

class BandStatus(unittest.TestCase):

    WIDTH = 4
    BAD_PERIOD = config_word(0, 1, 0)

    def packet(self, *words):
        return ([Transfer(word, True) for word in words[:-1]]
                + [Transfer(words[-1], True, row_end=True)])

    def row(self, first, band_start=False, plane_end=False):
        words = [Transfer(first + column) for column in range(self.WIDTH)]
        words[0] = words[0]._replace(band_start=band_start)
        words[-1] = words[-1]._replace(row_end=True, plane_end=plane_end)
        return words

    # Every flag in one band, the last one from a packet between planes
    def every_flag(self):
        return (self.packet(config_word(0, 0, self.WIDTH))
                + self.row(0x100, band_start=True)
                + self.packet(config_word(0, 1, 2))
                + [Transfer(0x200, row_end=True)]
                + [Transfer(0x300 + column) for column in range(self.WIDTH)]
                + [Transfer(0x3FF, row_end=True)]
                + self.row(0x400)[:1]
                + [Transfer(0x401, band_start=True)]
                + self.row(0x400, plane_end=True)[2:]
                + self.packet(self.BAD_PERIOD))

    def status_after(self, transfers):
        model = BandModel(SYMBOLS)
        model.run(transfers)
        return model.status

    def test_one_band_raises_every_flag(self):
        self.assertEqual(self.status_after(self.every_flag()),
                         band_model.BAND_FLAGS)

    def test_band_start_clears_every_flag(self):
        transfers = self.every_flag() + self.row(0x500, band_start=True)
        self.assertEqual(self.status_after(transfers), 0)

    def test_band_start_keeps_its_own_short_row(self):
        transfers = self.every_flag() + [
            Transfer(0x500, band_start=True, row_end=True),
            *self.row(0x600, plane_end=True)]
        self.assertEqual(self.status_after(transfers), band_model.ROW_SHORT)

    def test_later_words_raise_flags_again(self):
        transfers = self.every_flag() + [
            *self.row(0x500, band_start=True),
            Transfer(0x600, row_end=True),
            Transfer(0x700, band_start=True, plane_end=True)]
        self.assertEqual(self.status_after(transfers),
                         band_model.ROW_SHORT | band_model.BAND_IN_PLANE)

    def test_error_before_band_start_is_cleared(self):
        base = (self.packet(config_word(0, 0, self.WIDTH))
                + self.row(0x100, band_start=True, plane_end=True))
        whole = self.packet(config_word(0, 1, 2), self.BAD_PERIOD)
        cut = [Transfer(config_word(0, 1, 2), True), Transfer(self.BAD_PERIOD, True)]
        for name, between in (("whole", whole), ("cut", cut)):
            with self.subTest(packet=name):
                self.assertEqual(self.status_after(base + between),
                                 band_model.CONFIG_ERROR)
                later = base + between + self.row(0x200, band_start=True, plane_end=True)
                self.assertEqual(self.status_after(later), 0)

    def test_error_inside_band_is_kept(self):
        transfers = (self.packet(config_word(0, 0, self.WIDTH))
                     + self.row(0x100, band_start=True, plane_end=True)
                     + self.packet(self.BAD_PERIOD)
                     + self.row(0x200, plane_end=True))
        self.assertEqual(self.status_after(transfers), band_model.CONFIG_ERROR)

    def test_band_start_inside_plane_clears_nothing(self):
        transfers = (self.packet(config_word(0, 0, self.WIDTH))
                     + self.row(0x100, band_start=True)
                     + [Transfer(0x200, row_end=True)]
                     + [Transfer(0x300, band_start=True)]
                     + self.row(0x300, plane_end=True)[1:])
        self.assertEqual(self.status_after(transfers),
                         band_model.ROW_SHORT | band_model.BAND_IN_PLANE)

    def test_dropped_band_start_clears_nothing(self):
        long_row = [Transfer(0x200 + column) for column in range(self.WIDTH)]
        transfers = (self.packet(config_word(0, 0, self.WIDTH))
                     + self.row(0x100, band_start=True)
                     + long_row
                     + [Transfer(0x2FF, band_start=True, row_end=True)]
                     + self.row(0x300, plane_end=True))
        self.assertEqual(self.status_after(transfers),
                         band_model.ROW_LONG | band_model.BAND_IN_PLANE)

    def test_plane_without_band_start_clears_nothing(self):
        transfers = self.every_flag() + self.row(0x500, plane_end=True)
        self.assertEqual(self.status_after(transfers), band_model.BAND_FLAGS)

    def test_bist_and_reset(self):
        model = BandModel(SYMBOLS)
        model.run(self.every_flag())
        model.bist()
        self.assertEqual(model.status, band_model.BAND_FLAGS)
        model.reset()
        self.assertEqual(model.status, 0)


# -----------------------------------------------------------------------------
# Review findings
# -----------------------------------------------------------------------------

class ReviewFindings(unittest.TestCase):

    # Mixed case planes: 0 light tone at PY 1, 1 directed rows at PY 15,
    # 2 the same band at a new width, 3 and 4 the third band.

    def tokens_from(self, case, plane, row, column):
        return [token for token in case.model.tokens
                if (token.plane, token.row, token.column) == (plane, row, column)]

    def test_dr01_reloaded_stream_does_not_extend_copy(self):
        case = built("mixed")
        first = self.tokens_from(case, 1, 9, 40)
        second = self.tokens_from(case, 1, 9, 41)
        self.assertEqual([(token.kind, token.length, token.distance, token.shift)
                          for token in first + second],
                         [("copy", 1, 1, -320), ("copy", 1, 1, -352)])
        record = record_at(case, 1, 9, 41)
        self.assertIn(2, record.reloaded)

    def test_dr02_lost_read_leaves_window_invalid(self):
        case = built("mixed")
        lost = case.summary["lost_reads"]
        self.assertGreater(lost[0], 0)
        self.assertGreater(lost[1], 0)
        planes, _ = band_decoder.input_planes(case.transfers)
        light = planes[0]
        width = len(light[0])

        def screen_equal(row, column):
            expected = band_decoder.window(light[row - 1], column, 8, width)
            return row > 0 and expected == light[row][column]

        after_loss = 0
        after_white = 0
        records = [record for record in case.model.words if record.plane == 0]
        for previous, record in zip(records, records[1:]):
            if record.run or record.row != previous.row:
                continue
            if not screen_equal(record.row, record.column):
                continue
            if previous.run and previous.word == WHITE:
                self.assertNotIn(0, record.matched)
                after_white += 1
            elif previous.reads.get(0) == "lost":
                self.assertNotIn(0, record.matched)
                after_loss += 1
        self.assertGreater(after_loss, 0)
        self.assertGreater(after_white, 0)

    def test_dr03_bank_demand(self):
        self.assertFalse(bank_demand.screen_loss(9, 2, 10))
        self.assertTrue(bank_demand.screen_loss(1, 8, -224))
        self.assertEqual(bank_demand.bank_accesses(9, 2, 10), [2, 0, 0, 0, 0, 0, 0, 0])
        lossy = {period: sum(pairs for *_, pairs in found)
                 for period, _, found in bank_demand.survey()}
        self.assertEqual(lossy[1], 2048)

        # The model loses exactly the reads that the survey predicts
        generator = random.Random(17)
        width, rows = 24, 6
        stream = cases.Stream()
        stream.configure(width, 1, 8, -224)
        stream.plane([[cases.random_word(generator) for _ in range(width)]
                      for _ in range(rows)])
        model = BandModel(SYMBOLS)
        model.run(stream.transfers)
        self.assertEqual(model.lost_reads[:2], [0, rows * (width - 8)])

    def test_dr04_second_hit_is_unchecked(self):
        case = built("mixed")
        self.assertEqual(word_hash(cases.DR04_A), word_hash(cases.DR04_B))
        self.assertEqual(word_hash(cases.DR04_A), word_hash(cases.DR04_C))
        self.assertNotEqual(word_key(cases.DR04_A), word_key(cases.DR04_B))
        self.assertNotEqual(word_key(cases.DR04_A), word_key(cases.DR04_C))

        hit = record_at(case, 1, 11, 20)
        self.assertEqual(hit.hits, (None, (1, 5)))
        self.assertIn(3, hit.reloaded)
        self.assertEqual(hit.matched, {3})

        miss = record_at(case, 1, 11, 30)
        self.assertEqual(miss.hits, (None, (1, 5)))
        self.assertIn(3, miss.reloaded)
        self.assertEqual(miss.matched, set())
        self.assertEqual([token.kind for token in miss.tokens], ["white", "literal"])

    def test_dr15_row_start_and_copy_then_literal(self):
        case = built("mixed")
        start = record_at(case, 1, 13, 0)
        self.assertEqual(start.hits[0], (1, 5))
        ending = record_at(case, 1, 13, 2)
        self.assertEqual([(token.kind, token.length, token.distance, token.shift)
                          for token in ending.tokens],
                         [("copy", 2, 1, 160), ("literal", 1, None, None)])

    def test_dr15_period_limits(self):
        case = built("mixed")
        screen = {(token.distance, token.shift) for token in case.model.tokens
                  if token.kind == "copy"}
        self.assertIn((15, -5), screen)
        self.assertIn((1, 8), screen)

    def test_width_change_between_planes_of_one_band(self):
        case = built("mixed")
        first = plane_rows(case, 2)[0]
        self.assertEqual(first, plane_rows(case, 1)[-1] + 1)
        copies = [token for token in case.model.tokens
                  if token.plane == 2 and token.kind == "copy"]
        self.assertTrue(copies)
        for token in copies:
            self.assertGreaterEqual(token.row - token.distance, first)

    def test_plane_copies_from_earlier_plane_of_band(self):
        case = built("mixed")
        first = plane_rows(case, 4)[0]
        self.assertTrue(any(token.row - token.distance < first
                            for token in case.model.tokens
                            if token.plane == 4 and token.kind == "copy"))


# -----------------------------------------------------------------------------
# Row validity and read merging
# -----------------------------------------------------------------------------

class RowsAndMerges(unittest.TestCase):

    # Mixed case planes: 5 and 6 one word a row, 7 a new width in the same
    # band, 8 screen and hash reads of one row.

    def plane_records(self, case, plane):
        return [record for record in case.model.words if record.plane == plane]

    def test_one_word_rows_are_valid(self):
        case = built("mixed")
        records = self.plane_records(case, 5)
        repeats = 0
        for previous, record in zip(records, records[1:]):
            if record.run or record.word != previous.word:
                continue
            self.assertIn(0, record.matched)
            self.assertEqual([(token.kind, token.distance, token.shift)
                              for token in record.tokens], [("copy", 1, 0)])
            repeats += 1
        self.assertGreaterEqual(repeats, 20)

    def test_same_width_keeps_rows(self):
        case = built("mixed")
        first = self.plane_records(case, 6)[0]
        last = self.plane_records(case, 5)[-1]
        self.assertEqual(first.word, last.word)
        self.assertIn(0, first.matched)

    def test_width_change_clears_rows(self):
        case = built("mixed")
        first = record_at(case, 7, plane_rows(case, 7)[0], 0)
        last = self.plane_records(case, 6)[-1]
        self.assertEqual(first.word, last.word)
        self.assertEqual(first.hits[0], (1, 0))
        self.assertEqual(first.matched, set())
        self.assertEqual([token.kind for token in first.tokens], ["literal"])

    def test_equal_addresses_in_two_banks_are_not_merged(self):
        case = built("mixed")
        rows = plane_rows(case, 8)
        pairs = 0
        segments = ((0, 3, 3, 2), (6, 1, 3, 2), (16, 2, 2, 1), (22, 1, 2, 1))
        for row in rows[1::2]:
            for start, decider, stream, step in segments:
                for column in range(start, start + 5):
                    if (column + step) // 8 != column // 8:
                        continue
                    record = record_at(case, 8, row, column)
                    self.assertEqual(record.reads.get(1), "granted")
                    self.assertEqual(record.reads.get(stream), "granted")
                    self.assertEqual(record.matched, {decider})
                    pairs += 1
        self.assertGreaterEqual(pairs, 100)

        copies = collections.Counter((token.length, token.distance, token.shift)
                                     for token in case.model.tokens
                                     if token.plane == 8 and token.kind == "copy")
        self.assertEqual(copies, {(6, 1, 64): 8, (5, 1, 0): 16, (6, 1, 32): 8})

class InputHeldFlag(unittest.TestCase):

    def steps(self, cycles):
        flag = band_model.InputHeld()
        return [flag.step(*cycle) for cycle in cycles]

    def test_hold_sets(self):
        self.assertEqual(self.steps([(1, 0, 1), (1, 0, 0), (0, 0, 0)]), [False, True, True])

    def test_held_configuration_word_sets_nothing(self):
        self.assertEqual(self.steps([(1, 1, 0), (0, 0, 0)]), [False, False])

    def test_idle_port_sets_nothing(self):
        self.assertEqual(self.steps([(0, 0, 0), (0, 1, 0), (0, 0, 1)]), [False, False, False])

    def test_take_clears_earlier_holds(self):
        self.assertEqual(self.steps([(1, 0, 0), (1, 0, 1), (0, 0, 1, True)]), [True, True, False])

    def test_hold_in_take_cycle_is_kept(self):
        self.assertEqual(self.steps([(1, 0, 0), (1, 0, 0, True), (0, 0, 1)]), [True, True, True])

    def test_reset_clears(self):
        flag = band_model.InputHeld()
        flag.step(1, 0, 0)
        flag.reset()
        self.assertEqual(flag.status(), 0)
        flag.step(1, 0, 0)
        self.assertEqual(flag.status(), band_model.INPUT_HELD)

    def test_status_bit_and_version(self):
        self.assertEqual(band_model.INPUT_HELD, 1 << 20)
        self.assertEqual(band_model.IDCODE >> 28, 2)



# -----------------------------------------------------------------------------
# Long-screen derivative
# -----------------------------------------------------------------------------

LONG_ROWS = band_model.LONG_ROWS
SCREEN_CASES = {"rows32_py16": 16, "rows32_py24": 24, "rows32_py31": 31}


def long_model(**options):
    return BandModel(SYMBOLS, history_rows=LONG_ROWS, **options)


def screen_copies(case, period, shift):
    return [token for token in case.model.tokens
            if token.kind == "copy" and (token.distance, token.shift) == (period, shift)]


class KeptOverBand(BandModel):
    """Keeps the row-valid flags across a band start."""

    def _open_plane(self, band_start):
        valid = list(self.row_valid)
        super()._open_plane(band_start)
        self.row_valid = valid


class KeptOverWidth(BandModel):
    """Keeps the row-valid flags across a change of WIDTH."""

    def _write_config(self, data):
        valid = list(self.row_valid)
        super()._write_config(data)
        self.row_valid = valid


class LongScreenCases(unittest.TestCase):

    def test_files_equal_fresh_generation(self):
        for name in cases.LONG_SCREEN_CASES:
            with self.subTest(case=name):
                for file_name, text in cases.case_files(built(name)).items():
                    path = cases.CASE_DIRECTORY / file_name
                    self.assertEqual(path.read_text(), text)

    def test_committed_output_is_model_output(self):
        for name in cases.LONG_SCREEN_CASES:
            with self.subTest(case=name):
                transfers, output = committed(name)
                self.assertEqual(long_model().run(transfers), output)

    def test_round_trip(self):
        for name in cases.LONG_SCREEN_CASES:
            with self.subTest(case=name):
                transfers, output = committed(name)
                self.assertTrue(band_decoder.round_trip(transfers, output, SYMBOLS,
                                                        LONG_ROWS))

    def test_round_trip_fails_at_16_rows(self):
        # A 16-row decoder refuses the PY of these cases
        for name in SCREEN_CASES:
            with self.subTest(case=name):
                transfers, output = committed(name)
                self.assertFalse(band_decoder.round_trip(transfers, output, SYMBOLS))

    def test_both_shifts_carry_screen_copies(self):
        for name, period in SCREEN_CASES.items():
            with self.subTest(case=name):
                case = built(name)
                self.assertEqual(case.model.period, period)
                for shift in (case.model.shift0, case.model.shift1):
                    self.assertGreaterEqual(len(screen_copies(case, period, shift)), 10)
                self.assertGreaterEqual(case.model.offset_symbols[0], 10)
                self.assertGreaterEqual(case.model.offset_symbols[1], 10)

    def test_screens_repeat_at_their_period(self):
        for name, period in SCREEN_CASES.items():
            screens = getattr(cases, name.upper() + "_SCREENS")
            shift0, shift1 = getattr(cases, name.upper() + "_SHIFTS")
            for period_x, step, period_y in screens:
                with self.subTest(case=name, screen=(period_x, step)):
                    self.assertEqual(period_y, period)
                    self.assertEqual((shift1 + step) % period_x, 0)
            self.assertEqual((shift0 + screens[0][1]) % screens[0][0], 0)
            self.assertNotEqual((shift0 + screens[1][1]) % screens[1][0], 0)

    def test_case_sizes(self):
        for name in SCREEN_CASES:
            with self.subTest(case=name):
                transfers, _ = committed(name)
                self.assertTrue(2000 <= len(transfers) <= 4000)
        halftone = built("rows32_halftone")
        self.assertGreaterEqual(halftone.summary["pixel_words"], 10000)
        self.assertEqual(halftone.summary["tokens"]["end"], 1)
        self.assertEqual(halftone.model.period, 24)

    def test_band_start_leaves_old_slots_invalid(self):
        case = built("rows32_py16")
        planes, _ = band_decoder.input_planes(case.transfers, SYMBOLS, LONG_ROWS)
        first, second = planes
        width = len(first[0])
        stale = 0
        for row in range(16):
            for column, word in enumerate(second[row]):
                if word in (WHITE, band_model.BLACK):
                    continue
                source = first[row + 16]
                if any(band_decoder.window(source, column, shift, width) == word
                       for shift in (case.model.shift0, case.model.shift1)):
                    stale += 1
        self.assertGreaterEqual(stale, 100)
        for token in case.model.tokens:
            if token.plane == 1 and token.kind == "copy":
                self.assertGreaterEqual(token.row - token.distance, 0)

        transfers, output = committed("rows32_py16")
        kept = KeptOverBand(SYMBOLS, history_rows=LONG_ROWS).run(transfers)
        self.assertNotEqual(kept, output)

    def test_width_change_leaves_every_slot_invalid(self):
        case = built("rows32_py31")
        first_row = plane_rows(case, 1)[0]
        self.assertEqual(first_row, 48)
        copies = [token for token in case.model.tokens
                  if token.plane == 1 and token.kind == "copy"]
        for token in copies:
            self.assertGreaterEqual(token.row - token.distance, first_row)
        self.assertTrue(any(token.distance == 31 for token in copies))

        transfers, output = committed("rows32_py31")
        kept = KeptOverWidth(SYMBOLS, history_rows=LONG_ROWS).run(transfers)
        self.assertNotEqual(kept, output)

    def test_period_32_is_refused_between_planes(self):
        transfers, _ = committed("rows32_py31")
        self.assertIn(config_word(0, 1, 32), [transfer.data for transfer in transfers
                                             if transfer.config])
        self.assertEqual(cases.raised_status(transfers, LONG_ROWS),
                         band_model.CONFIG_ERROR)
        self.assertEqual(built("rows32_py31").model.period, 31)

    def test_copies_reach_across_plane_end(self):
        case = built("rows32_py24")
        first_row = plane_rows(case, 1)[0]
        self.assertTrue(any(token.row - token.distance < first_row
                            for token in screen_copies(case, 24, case.model.shift0)
                            if token.plane == 1))

    def test_halftone_rate(self):
        transfers, _ = committed("rows32_halftone")
        tokens = input_rate.token_lists(transfers, LONG_ROWS)
        self.assertGreaterEqual(input_rate.estimate(tokens), 0.75)

    def test_rate_estimate_of_literals(self):
        # The packer takes 33 bits a literal, so noise enters at about 32 / 33
        transfers, _ = committed("literals")
        rate = input_rate.estimate(input_rate.token_lists(transfers))
        self.assertAlmostEqual(rate, 32 / 33, delta=0.01)


class LongScreenRules(unittest.TestCase):

    def test_locked_cases_code_alike_at_32_rows(self):
        for name in cases.CASES:
            with self.subTest(case=name):
                transfers, output = committed(name)
                self.assertEqual(long_model().run(transfers), output)

    def period_after(self, model, value):
        model.feed(config_word(0, 1, value), config=True, row_end=True)
        return model.period, bool(model.status & band_model.CONFIG_ERROR)

    def test_period_range_at_32_rows(self):
        model = long_model()
        self.assertEqual(self.period_after(model, 16), (16, False))
        self.assertEqual(self.period_after(model, 31), (31, False))
        self.assertEqual(self.period_after(model, 32), (31, True))
        for value in (0, 63, (1 << 21) - 1):
            with self.subTest(value=value):
                model = long_model()
                self.assertEqual(self.period_after(model, value), (1, True))

    def test_period_range_at_16_rows(self):
        model = BandModel(SYMBOLS)
        self.assertEqual(self.period_after(model, 15), (15, False))
        self.assertEqual(self.period_after(model, 16), (15, True))

    def test_decoder_takes_the_same_range(self):
        for rows, longest in ((16, 15), (LONG_ROWS, 31)):
            with self.subTest(rows=rows):
                configuration = band_decoder.Configuration(SYMBOLS, rows)
                for value in (longest, longest + 1):
                    configuration.apply(config_word(0, 1, value))
                self.assertEqual(configuration.period, longest)

    def test_history_map(self):
        for rows, words in ((16, 512), (LONG_ROWS, 1024)):
            with self.subTest(rows=rows):
                places = {band_model.history_place(row, column, rows)
                          for row in range(rows) for column in range(256)}
                self.assertEqual(len(places), rows * 256)
                self.assertEqual(max(address for _, address in places), words - 1)
        for row in range(64):
            for column in range(256):
                short = band_model.history_place(row, column)
                long = band_model.history_place(row, column, LONG_ROWS)
                self.assertEqual(short[0], long[0])
        self.assertEqual(band_model.history_place(40, 100, LONG_ROWS), (4, 268))
        self.assertEqual(band_model.history_place(40 - 24, 100, LONG_ROWS), (4, 524))

    def test_written_slot_is_never_read(self):
        for period in range(1, LONG_ROWS):
            for row in range(2 * LONG_ROWS):
                self.assertNotEqual((row - period) % LONG_ROWS, row % LONG_ROWS)

    def test_history_accesses(self):
        # Distinct words leave the hash streams empty. Equal shifts read one
        # address, and a shift of one word reads nothing beyond the last column.
        generator = random.Random(19)
        words = [cases.random_word(generator) for _ in range(12)]
        for shift1, reads in ((0, 12), (32, 21)):
            with self.subTest(shift1=shift1):
                stream = cases.Stream()
                stream.configure(4, 1, 0, shift1)
                stream.plane([words[row * 4:row * 4 + 4] for row in range(3)])
                model = long_model()
                model.run(stream.transfers)
                self.assertEqual(model.history_accesses(), (reads, 12))

    def test_only_known_history_sizes(self):
        with self.assertRaises(ValueError):
            BandModel(SYMBOLS, history_rows=24)

    def test_idcode(self):
        value = band_model.idcode(LONG_ROWS)
        self.assertEqual(value, 0x0B4C2001)
        self.assertEqual((value >> 28, (value >> 12) & 0xFFFF, (value >> 1) & 0x7FF,
                          value & 1), (0, 0xB4C2, 0, 1))
        self.assertEqual(band_model.idcode(), band_model.IDCODE)

    def test_bist_phases(self):
        for rows, march, total in ((16, 10240, 10767), (LONG_ROWS, 20480, 21007)):
            with self.subTest(rows=rows):
                phases = dict(band_model.bist_phases(rows))
                self.assertEqual(phases, {"settle": 4, "march": march, "close": 11,
                                          "head clearing": 512})
                self.assertEqual(sum(phases.values()), total)

    def test_bank_demand_repeats_every_eight_periods(self):
        short = {period: found for period, _, found in bank_demand.survey()}
        long = {period: found for period, _, found in bank_demand.survey(LONG_ROWS)}
        self.assertEqual(sorted(long), list(range(1, LONG_ROWS)))
        for period in range(1, LONG_ROWS):
            self.assertEqual(long[period], short[(period - 1) % 8 + 1])
        for name, period in SCREEN_CASES.items():
            shifts = getattr(cases, name.upper() + "_SHIFTS")
            self.assertFalse(bank_demand.screen_loss(period, *shifts, LONG_ROWS))
        self.assertFalse(bank_demand.screen_loss(24, *cases.ROWS32_HALFTONE_SHIFTS,
                                                 LONG_ROWS))


if __name__ == "__main__":
    unittest.main()
