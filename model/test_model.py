#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_model.py  Self-tests of the reference model
# ------------------------------------------------------------------------------
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vsu_model as vm  # noqa: E402


def elements(o, beats):
    """Register group as a list of element values."""
    size = o.element_bytes
    out = []
    for i in range(o.vlmax):
        lane, offset = vm.element_place(o, i)
        value = 0
        for b in range(size):
            word = beats[(offset + b) // 8][lane]
            value |= ((word >> (8 * ((offset + b) % 8))) & 0xFF) << (8 * b)
        out.append(value)
    return out


def enables(o, beats):
    """Byte enables of each element, one bit a byte."""
    size = o.element_bytes
    out = []
    for i in range(o.vlmax):
        lane, offset = vm.element_place(o, i)
        out.append(sum(((beats[(offset + b) // 8][lane] >> ((offset + b) % 8)) & 1) << b
                       for b in range(size)))
    return out


class Semantics(unittest.TestCase):

    def check_against_elements(self, o, rng):
        source = vm.random_source(o, rng)
        result = vm.execute(o, source)
        src = elements(o, source)
        data = elements(o, [[d for d, _ in beat] for beat in result])
        enable = enables(o, [[e for _, e in beat] for beat in result])
        full = (1 << o.element_bytes) - 1
        k = min(o.offset, o.vlmax)
        g = o.segment
        for i in range(o.vlmax):
            written = o.vstart <= i < o.vl
            if o.op == vm.SLIDE_UP:
                expect = src[i - k] if i >= k else None
            elif o.op == vm.SLIDE_DOWN:
                expect = src[i + k] if i + k < o.vlmax else 0
            elif o.op == vm.SEGMENT_UP:
                expect = src[i - o.offset] if i % g >= o.offset else None
            else:
                expect = src[i + o.offset] if i % g + o.offset < g else 0
            if not written or expect is None:
                self.assertEqual(enable[i], 0, (o, i))
            else:
                self.assertEqual(enable[i], full, (o, i))
                self.assertEqual(data[i], expect, (o, i))

    def test_random_against_elements(self):
        rng = random.Random(1)
        for _ in range(60):
            self.check_against_elements(vm.random_operation(rng), rng)

    def test_slide_up_by_one(self):
        o = vm.Operation(vm.SLIDE_UP, 3, 0, offset=1, vl=256)
        source = [[(t << 8) | l for l in range(vm.N)] for t in range(vm.W)]
        result = vm.execute(o, source)
        self.assertEqual(result[0][0], (0, 0))
        self.assertEqual(result[0][1], (source[0][0], 0xFF))
        self.assertEqual(result[1][0], (source[0][63], 0xFF))

    def test_slide_down_past_group_writes_zero(self):
        o = vm.Operation(vm.SLIDE_DOWN, 3, 0, offset=128, vl=256)
        rng = random.Random(2)
        result = vm.execute(o, vm.random_source(o, rng))
        self.assertEqual(o.slots(), vm.W + 2)
        for lane in range(vm.N):
            self.assertEqual(result[3][lane], (0, 0xFF))
            self.assertEqual(result[2][lane], (0, 0xFF))

    def test_illegal(self):
        self.assertTrue(vm.Operation(0, 0, 0, vl=2049).illegal())
        self.assertTrue(vm.Operation(2, 0, 0, seg=0, vl=1).illegal())
        self.assertTrue(vm.Operation(3, 0, 0, seg=7, vl=1).illegal())
        self.assertTrue(vm.Operation(0, 0, 2, vl=1, vd=6).illegal())
        self.assertFalse(vm.Operation(0, 0, 0, seg=0, vl=1).illegal())
        o = vm.Operation(1, 0, 1, vl=1, vd=3)
        self.assertEqual(vm.credits(o), [(3, 1, 1)])
        self.assertEqual(o.beats(), 0)

    def test_credits(self):
        o = vm.Operation(0, 1, 2, offset=3, vl=10, vd=12)
        self.assertEqual(vm.credits(o), [(12, 0, 0), (13, 0, 0), (14, 0, 0), (15, 1, 0)])

    def test_rate_table(self):
        table = {0: 1, 1: 1, 8: 1, 9: 3, 16: 3, 17: 4, 24: 4, 25: 5, 32: 5}
        for d, s in table.items():
            self.assertEqual(vm.spacing_for_distance(d), s)
            self.assertEqual(vm.Operation(vm.SEGMENT_UP, 0, 0, seg=6, offset=d).register_cycles(), vm.W * s)
        self.assertEqual(vm.spacing_for_distance(5, lpt=4), 3)
        self.assertEqual(vm.spacing_for_distance(13, lpt=4), 5)
        o = vm.Operation(vm.SLIDE_UP, 0, 0, offset=40, vl=0)
        self.assertEqual((o.distance(), o.eastbound()), (24, False))
        o = vm.Operation(vm.SLIDE_DOWN, 0, 0, offset=32, vl=0)
        self.assertEqual((o.distance(), o.eastbound()), (32, False))

    def test_word_shift(self):
        self.assertEqual(vm.Operation(0, 3, 0, offset=70).split(), (1, 6, 1, 0))
        self.assertEqual(vm.Operation(0, 0, 0, offset=70).split(), (1, 6, 0, 1))
        self.assertEqual(vm.Operation(1, 3, 1, offset=9999).word_shift(), 2 * vm.W)

    def test_dependencies(self):
        o = vm.Operation(vm.SLIDE_UP, 3, 0, offset=32, vl=256)
        dep = vm.dependencies(o)
        self.assertEqual(dep[0][31], -1)
        self.assertEqual(dep[0][32], 0)
        self.assertEqual(dep[1][0], 0)
        self.assertEqual(dep[1][32], 1)
        o = vm.Operation(vm.SLIDE_DOWN, 0, 0, offset=17, vl=2048)
        dep = vm.dependencies(o)
        self.assertEqual((dep[0][0], dep[0][46], dep[0][47], dep[3][47]), (0, 0, 1, 3))
        o = vm.Operation(vm.SLIDE_DOWN, 3, 0, offset=70, vl=256)
        dep = vm.dependencies(o)
        self.assertEqual(dep[0][0], 1)
        self.assertEqual(dep[0][58], 2)
        self.assertEqual(dep[3][0], -1)


class LeadLanes(unittest.TestCase):

    def test_examples(self):
        cases = [
            # op, sew, lmul, k, lead lanes, slots
            (vm.SLIDE_UP, 3, 0, 2 * 64 + 40, True, vm.W + 2 + 1),
            (vm.SLIDE_UP, 3, 1, 64 + 12, True, 2 * vm.W + 1 + 1),
            (vm.SLIDE_UP, 0, 0, 7 * 64 + 20, True, vm.W + 1),
            (vm.SLIDE_UP, 1, 0, 3 * 64 + 10, True, vm.W + 1),
            (vm.SLIDE_UP, 3, 0, 9, True, vm.W + 1),
            (vm.SLIDE_UP, 3, 0, 8, False, vm.W),
            (vm.SLIDE_UP, 3, 0, 56, False, vm.W),
            (vm.SLIDE_UP, 2, 0, 32, False, vm.W),
            (vm.SLIDE_UP, 3, 0, 255, False, vm.W + 3),
            (vm.SLIDE_UP, 3, 0, 256, False, 2 * vm.W),
            (vm.SLIDE_DOWN, 3, 1, 84, False, 2 * vm.W + 1),
            (vm.SLIDE_DOWN, 3, 0, 32, False, vm.W),
            (vm.SEGMENT_UP, 3, 0, 31, False, vm.W),
        ]
        for op, sew, lmul, k, lead, slots in cases:
            o = vm.Operation(op, sew, lmul, seg=6, offset=k, vl=0)
            self.assertEqual((o.has_lead_lanes(), o.slots()), (lead, slots), (op, sew, lmul, k))
        o = vm.Operation(vm.SLIDE_UP, 3, 0, offset=17, vl=0)
        self.assertEqual(o.register_cycles(), (vm.W + 1) * 4)
        self.assertEqual(vm.Operation(vm.SLIDE_DOWN, 3, 0, offset=33).register_cycles(), vm.W * 5)

    def test_against_dependencies(self):
        """A lead lane's word depends on a source word one earlier than the
        latest that the other lanes of its beat need."""
        rng = random.Random(3)
        seen = 0
        for _ in range(300):
            o = vm.random_operation(rng)
            o.op = rng.randrange(2)
            if rng.randrange(2):
                o.offset = vm.N * rng.randrange(max(1, o.vlmax // vm.N)) + rng.randint(9, 55)
            if not o.has_lead_lanes():
                continue
            seen += 1
            dep = vm.dependencies(o)
            lead = o.lead_lanes()
            for beat in range(o.beats()):
                others = max(dep[beat][lane] for lane in range(vm.N) if not lead[lane])
                for lane in range(vm.N):
                    if lead[lane] and dep[beat][lane] >= 0:
                        self.assertEqual(dep[beat][lane], others - 1, (o, beat, lane))
        self.assertGreater(seen, 20)


class RegisterMap(unittest.TestCase):

    def test_reset_and_access(self):
        r = vm.Registers()
        self.assertEqual(r.access(vm.REG_ID, False)[:2], (vm.OKAY, 0x5653_0840))
        self.assertEqual(r.access(vm.REG_CTRL, False)[:2], (vm.OKAY, 1))
        self.assertEqual(r.access(vm.REG_STATUS, False)[:2], (vm.OKAY, 0x10000))
        self.assertEqual(r.access(0x100, False)[:2], (vm.OKAY, 0))
        self.assertEqual(r.access(vm.REG_CTRL, True, size=1)[0], vm.ERROR)

    def test_error_and_counters(self):
        r = vm.Registers()
        r.accept(vm.Operation(0, 0, 0, vl=5000))
        self.assertEqual(r.access(vm.REG_ERROR, False)[1], 1)
        r.access(vm.REG_ERROR, True, wdata=2)
        self.assertEqual(r.access(vm.REG_ERROR, False)[1], 1)
        r.access(vm.REG_ERROR, True, wdata=1)
        self.assertEqual(r.access(vm.REG_ERROR, False)[1], 0)
        self.assertEqual(r.access(vm.REG_OP_COUNT, False)[1], 1)
        r.access(vm.REG_OP_COUNT, True, wdata=0x1234)
        self.assertEqual(r.access(vm.REG_OP_COUNT, False)[1], 0)
        r.core_in_reset = True
        self.assertEqual(r.access(vm.REG_CTRL, False)[0], vm.ERROR)
        self.assertEqual(r.access(vm.REG_ID, False)[0], vm.OKAY)


if __name__ == "__main__":
    unittest.main()
