import sys
import unittest
from dataclasses import replace
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path[:0] = [str(HERE), str(HERE.parent)]

import ussuri_model as um  # noqa: E402
from ussuri_model import switching  # noqa: E402

Entry = um.SwitchEntry


def running(frames=0):
    """State one epoch in, after ``frames`` boundaries."""
    state = um.SwitchState().epoch_start()
    for _ in range(frames):
        state, _ = state.boundary()
    return state


def boundaries(state, count):
    out = []
    for _ in range(count):
        state, frame = state.boundary()
        out.append(frame)
    return state, out


class EntryFormat(unittest.TestCase):
    def test_words_round_trip(self):
        entry = Entry(0xABCD_1234_5670, (0x55, 0x2A), 1)
        words = entry.words()
        self.assertEqual(words, [0x1234_5670, 0xAA55_ABCD])
        self.assertEqual(Entry.from_words(*words), entry)

    def test_bit_23_is_ignored(self):
        first, second = Entry(0x100, (3, 4), 0).words()
        self.assertEqual(Entry.from_words(first, second | 1 << 23), Entry(0x100, (3, 4), 0))

    def test_registers(self):
        entry = Entry(0x1_0000_0040, (127, 1), 1)
        setting = entry.setting(0x9A)
        self.assertEqual(setting, 0x9A_81_7F)
        self.assertEqual(Entry.from_registers(0x40, 1, setting), (entry, 0x9A))
        self.assertEqual(entry.frame, 0x1000_0004)


class Acceptance(unittest.TestCase):
    def test_reasons_in_order(self):
        state = running(10)
        self.assertEqual(um.SwitchState().reason(Entry(1600), 0), um.STALE_EPOCH)
        self.assertEqual(state.reason(Entry(1600), 2), um.STALE_EPOCH)
        self.assertEqual(state.reason(Entry(1601), 2), um.STALE_EPOCH)
        self.assertEqual(state.reason(Entry(1601), 1), um.NOT_FRAME_START)
        full = replace(state, queue=tuple(Entry(16 * (100 + k)) for k in range(16)))
        self.assertEqual(full.reason(Entry(1608), 1), um.NOT_FRAME_START)
        self.assertEqual(full.reason(Entry(16 * 90), 1), um.QUEUE_FULL)
        one = replace(state, queue=(Entry(16 * 100),))
        self.assertEqual(one.reason(Entry(16 * 100), 1), um.OUT_OF_ORDER)
        self.assertEqual(one.reason(Entry(16 * 5), 1), um.OUT_OF_ORDER)
        self.assertEqual(one.reason(Entry(16 * 101), 1), um.ACCEPTED)

    def test_lead(self):
        # after the boundary of frame 9, frame 11 is the earliest accepted
        state = running(10)
        self.assertEqual(state.frame, 9)
        self.assertEqual(state.reason(Entry(16 * 10), 1), um.TOO_LATE)
        self.assertEqual(state.reason(Entry(16 * 11), 1), um.ACCEPTED)
        self.assertEqual(state.reason(Entry(16 * 9), 1), um.TOO_LATE)
        self.assertEqual(um.LEAD_FRAMES, 2)

    def test_before_the_first_boundary(self):
        state = running(0)
        self.assertEqual(state.frame, -1)
        self.assertEqual(state.reason(Entry(0), 1), um.TOO_LATE)
        self.assertEqual(state.reason(Entry(16), 1), um.ACCEPTED)

    def test_wrap(self):
        state = replace(running(0), frame=switching.FRAME_MODULUS - 3)
        self.assertTrue(um.later(1, switching.FRAME_MODULUS - 1))
        self.assertFalse(um.later(switching.FRAME_MODULUS - 1, 1))
        self.assertFalse(um.later(5, 5))
        self.assertFalse(um.later(switching.HALF_RANGE + 5, 5))
        self.assertEqual(state.reason(Entry(16 * 2), 1), um.ACCEPTED)
        self.assertEqual(state.reason(Entry(16 * (switching.FRAME_MODULUS - 2)), 1), um.TOO_LATE)
        self.assertEqual(state.reason(Entry(16 * (switching.FRAME_MODULUS - 1)), 1), um.ACCEPTED)
        far = 16 * ((switching.FRAME_MODULUS - 3 + switching.HALF_RANGE) % switching.FRAME_MODULUS)
        self.assertEqual(state.reason(Entry(far), 1), um.TOO_LATE)

    def test_refusals_counted(self):
        state = running(3)
        state, reason = state.register_push(Entry(0), 1)
        self.assertEqual((reason, state.refused, state.result), (um.TOO_LATE, 1, um.TOO_LATE))
        state, reason = state.register_push(Entry(16 * 8), 1)
        self.assertEqual((reason, state.refused, state.result, len(state.queue)), (0, 1, 0, 1))
        state = replace(state, refused=0xFFFF)
        state, _ = state.register_push(Entry(16 * 8), 1)
        self.assertEqual(state.refused, 0xFFFF)


class Application(unittest.TestCase):
    def test_entry_on_its_frame(self):
        state = running(4)
        state = state.write_pointing((40, 88)).activate(1)
        state, _ = state.boundary()
        state, reason = state.push(Entry(16 * 8, (10, 20), 0), 1)
        self.assertEqual(reason, um.ACCEPTED)
        state, frames = boundaries(state, 6)
        self.assertEqual([(f.frame, f.bank, f.pointing, f.switched) for f in frames],
                         [(5, 1, (40, 88), False), (6, 1, (40, 88), False), (7, 1, (40, 88), False),
                          (8, 0, (10, 20), True), (9, 0, (10, 20), False), (10, 0, (10, 20), False)])
        self.assertEqual((state.applied, state.pointing, state.bank), (1, (10, 20), 0))

    def test_switched_also_when_nothing_changes(self):
        state, _ = running(2).push(Entry(16 * 5, (0, 0), 0), 1)
        state, frames = boundaries(state, 4)
        self.assertEqual([f.switched for f in frames], [False, False, False, True])

    def test_consecutive_frames(self):
        state = running(1)
        for k in range(16):
            state, reason = state.push(Entry(16 * (3 + k), (k, 100 - k), k & 1), 1)
            self.assertEqual(reason, um.ACCEPTED)
        state, reason = state.push(Entry(16 * 40), 1)
        self.assertEqual(reason, um.QUEUE_FULL)
        state, frames = boundaries(state, 19)
        self.assertEqual([f.switched for f in frames], [False] * 2 + [True] * 16 + [False])
        self.assertEqual([f.pointing[0] for f in frames[2:18]], list(range(16)))
        self.assertEqual(state.applied, 16)

    def test_slot_moves_during_the_frame_before(self):
        state, _ = running(2).push(Entry(16 * 3, (1, 2), 1), 1)
        self.assertEqual((state.compare().queue, state.compare().slot), (state.queue, None))
        state, _ = state.boundary()
        moved = state.compare()
        self.assertEqual((len(moved.queue), moved.slot), (0, Entry(16 * 3, (1, 2), 1)))
        self.assertEqual(moved.read_register(switching.SWITCH_STATUS)[0], 0x100)
        self.assertEqual(state.read_register(switching.SWITCH_STATUS)[0], 1)
        self.assertEqual(moved.boundary(), state.boundary())

    def test_full_queue_and_the_slot(self):
        state = running(1)
        for k in range(16):
            state, _ = state.push(Entry(16 * (2 + k)), 1)
        state, _ = state.boundary()
        self.assertEqual(state.reason(Entry(16 * 50), 1), um.QUEUE_FULL)
        self.assertEqual(state.compare().reason(Entry(16 * 50), 1), um.ACCEPTED)


class HeldChanges(unittest.TestCase):
    def test_change_due_on_an_entry_boundary_waits(self):
        state, _ = running(2).push(Entry(16 * 4, (7, 8), 0), 1)
        state = state.activate(1)
        state, first = state.boundary()
        self.assertEqual((first.bank, first.activation_done), (1, True))
        state, _ = state.boundary()
        state = state.write_pointing((50, 60)).activate(0)
        state, frames = boundaries(state, 3)
        self.assertEqual([(f.frame, f.bank, f.pointing, f.switched, f.activation_done) for f in frames],
                         [(4, 0, (7, 8), True, False), (5, 0, (50, 60), False, True), (6, 0, (50, 60), False, False)])

    def test_wait_across_consecutive_entries(self):
        state = running(1)
        for k in range(3):
            state, _ = state.push(Entry(16 * (3 + k), (k, k), 0), 1)
        state, _ = boundaries(state, 2)
        state = state.write_pointing((99, 98)).activate(1)
        state, frames = boundaries(state, 5)
        self.assertEqual([(f.frame, f.bank, f.pointing, f.switched, f.activation_done) for f in frames],
                         [(3, 0, (0, 0), True, False), (4, 0, (1, 1), True, False), (5, 0, (2, 2), True, False),
                          (6, 1, (99, 98), False, True), (7, 1, (99, 98), False, False)])

    def test_pointing_reads_what_is_in_force(self):
        state = running(1).write_pointing((5, 6))
        self.assertEqual(state.read_register(switching.POINTING)[0], 0)
        state, _ = state.boundary()
        self.assertEqual(state.read_register(switching.POINTING)[0], 0x0605)

    def test_pointing_taken_at_once_when_no_entry_can_come(self):
        state = um.SwitchState().write_pointing((5, 6))
        self.assertEqual(state.read_register(switching.POINTING)[0], 0x0605)
        state = running(1).compare().write_pointing((7, 8))
        self.assertEqual((state.pointing, state.held_pointing), ((7, 8), None))
        state = running(1).write_pointing((9, 10)).compare()
        self.assertEqual(state.read_register(switching.POINTING)[0], 0x0A09)

    def test_pointing_held_while_the_slot_holds_an_entry(self):
        state, _ = running(1).push(Entry(16 * 3, (1, 2), 0), 1)
        state, _ = boundaries(state, 2)
        state = state.compare().write_pointing((30, 31))
        self.assertEqual(state.read_register(switching.POINTING)[0], 0)
        state, _ = state.push(Entry(16 * 4, (3, 4), 0), 1)
        state, frames = boundaries(state, 3)
        self.assertEqual([(f.pointing, f.switched) for f in frames], [((1, 2), True), ((3, 4), True), ((30, 31), False)])

    def test_entry_registers_read_zero(self):
        state = um.SwitchState()
        for address, data in ((switching.SWITCH_TIME_LOW, 0x40), (switching.SWITCH_TIME_HIGH, 1),
                              (switching.SWITCH_SETTING, 0x10203)):
            state, _ = state.write_register(address, data)
            self.assertEqual(state.read_register(address)[0], 0)
        self.assertEqual((state.time_low, state.time_high, state.setting), (0x40, 1, 0x10203))

    def test_weight_refusal_by_named_bank(self):
        state, _ = running(1).push(Entry(16 * 9, (1, 1), 1), 1)
        self.assertTrue(state.weight_refused(1))
        self.assertTrue(state.weight_refused(0))
        state = replace(state, bank=1)
        self.assertFalse(state.weight_refused(0))
        state = replace(state, bank=0)
        state, _ = boundaries(state, 8)
        self.assertIsNotNone(state.compare().slot)
        self.assertTrue(state.compare().weight_refused(1))
        state, _ = state.boundary()
        self.assertFalse(state.bank_named(1))

    def test_block_refusal_by_pending_activation(self):
        state = replace(running(1), bank=1)
        self.assertFalse(state.block_refused(0))
        state = state.activate(0)
        self.assertFalse(state.weight_refused(0))
        self.assertTrue(state.block_refused(0))
        self.assertFalse(state.activate(1).block_refused(0))
        state, _ = state.boundary()
        self.assertTrue(state.block_refused(0))
        self.assertFalse(state.block_refused(1))


class EpochsAndResets(unittest.TestCase):
    def queued(self, count):
        state = running(1)
        for k in range(count):
            state, _ = state.push(Entry(16 * (10 + k)), 1)
        return state

    def test_new_epoch_flushes_and_counts(self):
        state = self.queued(3)
        state = state.epoch_start()
        self.assertEqual((state.epoch, state.queue, state.flushed, state.flush_event), (2, (), 3, True))
        self.assertEqual(state.read_register(switching.EVENTS), (1 << 12, 1 << 12))
        state, _ = state.write_register(switching.EVENTS, 1 << 12)
        self.assertFalse(state.flush_event)
        state = state.epoch_start()
        self.assertEqual((state.flushed, state.flush_event), (3, False))

    def test_epoch_count_wraps(self):
        state = replace(um.SwitchState(), epoch=255).epoch_start()
        self.assertEqual(state.epoch, 0)
        self.assertEqual(state.read_register(switching.STATUS)[0] >> 16, 0)

    def test_array_reset_empties_without_counting(self):
        state = self.queued(2).write_pointing((3, 3)).activate(1, by_host=True)
        state = state.array_reset()
        self.assertEqual((state.queue, state.flushed, state.held_pointing, state.pending_bank), ((), 0, None, None))
        self.assertEqual(state.reason(Entry(16 * 100), 1), um.STALE_EPOCH)
        kept = self.queued(0).activate(1).array_reset()
        self.assertEqual(kept.pending_bank, 1)

    def test_retransmission_after_new_epoch_is_stale(self):
        entries = [Entry(16 * (20 + k), (k, k), 0) for k in range(3)]
        state, answer = running(1).schedule((5, 1), entries, 1)
        self.assertEqual(answer, um.ScheduleAnswer(3, 0, 0))
        state = state.array_reset().epoch_start()
        state, answer = state.schedule((5, 1), entries, 1)
        self.assertEqual(answer, um.ScheduleAnswer(3, um.STALE_EPOCH, 2))
        self.assertEqual((state.queue, state.refused), ((), 0))
        state, answer = state.schedule((5, 2), entries, 1)
        self.assertEqual((answer, state.refused), (um.ScheduleAnswer(0, um.STALE_EPOCH, 2), 1))


class HostCommands(unittest.TestCase):
    entries = [Entry(16 * (30 + 2 * k), (k, 2 * k), 1) for k in range(4)]

    def test_answer_word(self):
        self.assertEqual(um.ScheduleAnswer(16, um.TOO_LATE, 2).word, 0x510)

    def test_stops_at_the_first_refusal(self):
        state, _ = running(1).push(Entry(16 * 34), 1)
        state, answer = state.schedule((1, 1), self.entries, 1)
        self.assertEqual(answer, um.ScheduleAnswer(0, um.OUT_OF_ORDER, 2))
        self.assertEqual((len(state.queue), state.refused), (1, 1))
        state, answer = running(1).schedule((1, 2), self.entries[:2] + [Entry(16 * 31)] + self.entries[2:], 1)
        self.assertEqual(answer, um.ScheduleAnswer(2, um.OUT_OF_ORDER, 2))

    def test_retransmission_after_each_entry(self):
        for done in range(len(self.entries) + 1):
            state, answer = running(1).schedule((7, 7), self.entries, 1, limit=done)
            if done < len(self.entries):
                self.assertIsNone(answer)
            state, answer = state.schedule((7, 7), self.entries, 1)
            self.assertEqual(answer, um.ScheduleAnswer(4, 0, 4 if done else 0), done)
            self.assertEqual(state.queue, tuple(self.entries))

    def test_register_push_between_attempts(self):
        # the whole command was done, so the later register entry stays and nothing is refused
        state, _ = running(1).schedule((7, 7), self.entries, 1)
        state, _ = state.register_push(Entry(16 * 60), 1)
        state, answer = state.schedule((7, 7), self.entries, 1)
        self.assertEqual(answer, um.ScheduleAnswer(4, 0, 4))
        self.assertEqual(len(state.queue), 5)
        # cut after two entries: the rest is out of order behind the register entry
        state, _ = running(1).schedule((7, 8), self.entries, 1, limit=2)
        state, _ = state.register_push(Entry(16 * 60), 1)
        state, answer = state.schedule((7, 8), self.entries, 1)
        self.assertEqual(answer, um.ScheduleAnswer(2, um.OUT_OF_ORDER, 2))

    def test_clear_retransmitted(self):
        state, _ = running(1).schedule((1, 1), self.entries, 1)
        state, result = state.clear((1, 2))
        self.assertEqual((result, state.queue), (0, ()))
        state, _ = state.register_push(Entry(16 * 60), 1)
        state, result = state.clear((1, 2))
        self.assertEqual((result, len(state.queue)), (4, 1))
        state, result = state.clear((1, 3))
        self.assertEqual((result, state.queue), (0, ()))


class Schedule(unittest.TestCase):
    def test_run_schedule(self):
        events = [("power_on",), ("epoch_start",), ("pointing", (40, 88)), ("activate", 1), ("boundary",),
                  ("push", Entry(16 * 3, (1, 2), 0), 1), ("push", Entry(16 * 3, (1, 2), 0), 1), ("boundary",),
                  ("write", switching.POINTING, 0x0B0A), ("boundary",), ("boundary",), ("boundary",)]
        frames, answers, state = um.run_schedule(events)
        self.assertEqual(answers, [um.ACCEPTED, um.OUT_OF_ORDER])
        self.assertEqual([(f.frame, f.bank, f.pointing, f.switched) for f in frames],
                         [(0, 1, (40, 88), False), (1, 1, (40, 88), False), (2, 1, (10, 11), False),
                          (3, 0, (1, 2), True), (4, 0, (1, 2), False)])
        self.assertEqual((state.applied, state.refused, state.epoch), (1, 1, 1))

    def test_headers_bit_exact(self):
        frames, _, _ = um.run_schedule([("epoch_start",), ("push", Entry(16, (9, 10), 1), 1), ("boundary",),
                                        ("boundary",)])
        configs = [um.FrameConfig(frame.bank, frame.pointing, (4, 4), frame.switched) for frame in frames]
        header = um.FrameHeader(timestamp=16, bank=1, pointing=(9, 10), epoch=1, switched=True)
        zero = np.zeros((2, 8), dtype=np.int64)
        pairs = um.encode_frame(header, (zero, zero))
        self.assertEqual(pairs[1] >> 48, 0x0010_0089_0A44)
        self.assertEqual(pairs[2] >> 48, 0x0020_0100_0000)
        decoded = um.decode_frame(pairs)
        self.assertTrue(decoded.reserved_zero and decoded.check_ok)
        self.assertEqual((decoded.header.epoch, decoded.header.switched, decoded.header.status), (1, True, 0x20))
        self.assertEqual(configs[1], um.FrameConfig(1, (9, 10), (4, 4), True))

    def test_switched_bit_is_predicted(self):
        header = um.FrameHeader(switched=True)
        zero = np.zeros((2, 8), dtype=np.int64)
        observed = um.encode_frame(replace(header, switched=False), (zero, zero))
        self.assertEqual(um.compare_frame(header, (zero, zero), observed), ["switched: expected True, observed False"])
        observed = um.encode_frame(replace(header, epoch=3), (zero, zero))
        self.assertEqual(um.compare_frame(header, (zero, zero), observed), ["epoch: expected 0, observed 3"])


if __name__ == "__main__":
    unittest.main()
