import random
import unittest

from columbine import framing, reports


def report(msg_type, fields, seed=1, inverted=0):
    rng = random.Random(seed)
    data = [rng.getrandbits(1) for _ in range(framing.DATA_BITS)]
    bits = framing.build_message(msg_type, data)
    for offset, width, value in fields:
        bits[offset:offset + width] = framing.int_to_bits(value, width)
    return framing.Message(bits, inverted, 0, msg_type, 0)


class EntryWordsTest(unittest.TestCase):
    def test_layout(self):
        bits = [0] * 250
        bits[0] = 1
        bits[31] = 1
        bits[224] = 1
        bits[249] = 1
        words = reports.entry_words(bits, 1)
        self.assertEqual(words[0], 0x80000001)
        self.assertEqual(words[7], 0x80000000 | 1 << 6 | 1 << 5)
        self.assertEqual(words[1:7], [0] * 6)


class MatcherTest(unittest.TestCase):
    def test_entry_fields(self):
        word = reports.region_entry(offset=200, width=16, value=0xBEEF, type44=True,
                                    condition=True, chained=True)
        self.assertEqual(word, 1 << 31 | 1 << 30 | 200 << 22 | 15 << 18 | 1 << 17 | 1 << 16 | 0xBEEF)

    def test_plain_entry(self):
        message = report(43, [(20, 5, 0x15)])
        table = [0] * 256
        table[9] = reports.region_entry(20, 5, 0x15)
        self.assertEqual(reports.match_report(table, message.bits, 43), 9)
        self.assertIsNone(reports.match_report(table, message.bits, 44))
        table[9] = reports.region_entry(20, 5, 0x15, type44=True)
        self.assertIsNone(reports.match_report(table, message.bits, 43))
        table[9] = reports.region_entry(20, 5, 0x15, valid=False)
        self.assertIsNone(reports.match_report(table, message.bits, 43))
        table[9] = reports.region_entry(20, 5, 0x15 | 0x100)
        self.assertIsNone(reports.match_report(table, message.bits, 43))

    def test_condition_and_chain(self):
        message = report(44, [(14, 4, 0x9), (40, 8, 0xA5)])
        table = [0] * 256
        table[3] = reports.region_entry(14, 4, 0x9, type44=True, condition=True)
        table[4] = reports.region_entry(40, 8, 0xA5, type44=True, chained=True)
        self.assertEqual(reports.match_report(table, message.bits, 44), 4)
        table[3] = reports.region_entry(14, 4, 0x8, type44=True, condition=True)
        self.assertIsNone(reports.match_report(table, message.bits, 44))
        table[3] = reports.region_entry(14, 4, 0x9, type44=True, condition=True)
        table[4] = 0
        self.assertIsNone(reports.match_report(table, message.bits, 44))
        table[2] = reports.region_entry(40, 8, 0xA5, type44=True)
        table[200] = reports.region_entry(14, 4, 0x9, type44=True)
        self.assertEqual(reports.match_report(table, message.bits, 44), 2)

    def test_entry_zero_chained_and_field_past_the_end(self):
        message = report(43, [(0, 8, 0x53), (234, 16, 0x1234)])
        table = [reports.region_entry(0, 8, 0x53, chained=True)] + [0] * 255
        self.assertIsNone(reports.match_report(table, message.bits, 43))
        table[0] = reports.region_entry(0, 8, 0x53)
        self.assertEqual(reports.match_report(table, message.bits, 43), 0)
        table[0] = reports.region_entry(234, 16, 0x1234)
        self.assertEqual(reports.match_report(table, message.bits, 43), 0)
        table[0] = reports.region_entry(235, 16, framing.bits_to_int(message.bits[235:250] + [0]))
        self.assertIsNone(reports.match_report(table, message.bits, 43))


class QueueTest(unittest.TestCase):
    def fill(self, queue, count):
        for index in range(count):
            queue.arrive([index & 1] * 250, 0)

    def test_full_discards_unlocked_oldest(self):
        queue = reports.MessageQueue()
        self.fill(queue, 64)
        self.assertTrue(queue.full)
        self.assertEqual(queue.arrive([1] * 250, 1), "discarded")
        self.assertEqual((queue.count, queue.head, queue.discards, queue.loss), (64, 1, 1, True))
        self.assertEqual(queue.memory[0:8], reports.entry_words([1] * 250, 1))

    def test_full_and_locked_drops_new(self):
        queue = reports.MessageQueue()
        self.fill(queue, 64)
        self.assertEqual(queue.read(), 0)
        self.assertTrue(queue.locked)
        self.assertEqual(queue.arrive([1] * 250, 0), "dropped")
        self.assertEqual((queue.count, queue.head, queue.drops, queue.discards), (64, 0, 1, 0))
        self.assertEqual(queue.status(), 64 | 1 << 16)
        queue.pop()
        self.assertFalse(queue.locked)
        self.assertEqual(queue.arrive([1] * 250, 0), "stored")

    def test_reads_wrap_and_empty(self):
        queue = reports.MessageQueue()
        self.assertEqual(queue.read(), 0)
        self.assertFalse(queue.locked)
        bits = [1] + [0] * 249
        queue.arrive(bits, 1)
        words = [queue.read() for _ in range(9)]
        self.assertEqual(words[0], 0x80000000)
        self.assertEqual(words[7], 1 << 5)
        self.assertEqual(words[8], words[0])
        queue.pop()
        self.assertEqual((queue.count, queue.head, queue.locked), (0, 1, False))


class ReportPathTest(unittest.TestCase):
    def test_wake_and_match(self):
        table = [0] * 256
        table[7] = reports.region_entry(30, 6, 0x2A)
        path = reports.ReportPath(table)
        self.assertIsNone(path.report(report(12, [])))
        path.report(report(43, [(30, 6, 0x15)]))
        self.assertEqual((path.wake, path.match, path.queue.count), (False, 0, 1))
        path.report(report(43, [(30, 6, 0x2A)]))
        self.assertEqual((path.wake, path.match, path.queue.count), (True, 7 | 1 << 31, 2))

    def test_full_queue_still_wakes(self):
        table = [reports.region_entry(30, 6, 0x2A)] + [0] * 255
        path = reports.ReportPath(table)
        for index in range(64):
            path.report(report(43, [(30, 6, 0x15)], seed=index))
        path.queue.read()
        self.assertEqual(path.report(report(43, [(30, 6, 0x2A)])), "dropped")
        self.assertTrue(path.wake)
        self.assertEqual(path.queue.drops, 1)


if __name__ == "__main__":
    unittest.main()
