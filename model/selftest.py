import random
import sys

import numpy

from model import fp32
from model.fp32 import NAN, NEG_INF, POS_INF, SIGN, fadd, fmul, fsub, int_to_fp, recip, snap

failures = []


def check(name, got, want):
    if got != want:
        failures.append(f"{name}: got {got!r}, want {want!r}")


def hexs(bits):
    return f"0x{bits:08x}"


def np_bits(value):
    return int(numpy.float32(value).view(numpy.uint32))


def np_value(bits):
    return numpy.uint32(bits).view(numpy.float32)


def random_normal(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def comparable(bits):
    # numpy keeps subnormal results, the block flushes them
    field = fp32.exponent_field(bits)
    return field != 0 or bits & 0x7FFFFFFF == 0


# hand cases: flush, nan, zero signs, overflow
subnormal = 0x00000123
neg_subnormal = SIGN | 0x00400000
one = fp32.ONE
check("mul subnormal", fmul(subnormal, one), 0)
check("mul -subnormal", fmul(neg_subnormal, one), SIGN)
check("mul flush result", fmul(0x00800000, 0x3F000000), 0)
check("mul flush result sign", fmul(0x80800000, 0x3F000000), SIGN)
check("mul just below min normal", fmul(0x00FFFFFF, 0x3F000000), 0)
check("mul min normal", fmul(0x00FFFFFF, 0x3F000001), 0x00800000)
check("mul overflow", fmul(0x7F000000, 0x40000000), POS_INF)
check("mul overflow neg", fmul(0xFF000000, 0x40000000), NEG_INF)
check("mul max normal", fmul(0x7F7FFFFF, one), 0x7F7FFFFF)
check("mul inf zero", fmul(POS_INF, 0), NAN)
check("mul inf subnormal", fmul(POS_INF, subnormal), NAN)
check("mul nan", fmul(0x7F800001, one), NAN)
check("mul neg nan", fmul(0xFFC12345, one), NAN)
check("mul inf", fmul(NEG_INF, 0x40000000), NEG_INF)
check("mul -0", fmul(SIGN, one), SIGN)
check("mul -0 -1", fmul(SIGN, SIGN | one), 0)
check("add -0 -0", fadd(SIGN, SIGN), SIGN)
check("add -0 +0", fadd(SIGN, 0), 0)
check("add -0 -subnormal", fadd(SIGN, neg_subnormal), SIGN)
check("add +0 -subnormal", fadd(0, neg_subnormal), 0)
check("add x -x", fadd(0x40490FDB, 0xC0490FDB), 0)
check("sub x x", fsub(0xC0490FDB, 0xC0490FDB), 0)
check("add -0 x", fadd(SIGN, 0xC0000000), 0xC0000000)
check("add inf -inf", fadd(POS_INF, NEG_INF), NAN)
check("add inf inf", fadd(NEG_INF, NEG_INF), NEG_INF)
check("add inf x", fadd(POS_INF, 0xFF7FFFFF), POS_INF)
check("add nan", fadd(0x7FFFFFFF, POS_INF), NAN)
check("add flush result", fadd(0x00800001, 0x80800000), 0)
check("add flush result sign", fadd(0x80800001, 0x00800000), SIGN)
check("add overflow", fadd(0x7F7FFFFF, 0x73800000), POS_INF)
check("add tie overflow", fadd(0x7F7FFFFF, 0x73000000), POS_INF)
check("add below overflow", fadd(0x7F7FFFFF, 0x72800000), 0x7F7FFFFF)
check("add tie even down", fadd(0x4B000000, 0x3F000000), 0x4B000000)
check("add tie even up", fadd(0x4B000001, 0x3F000000), 0x4B000002)
check("add sticky", fadd(0x4B000000, 0x3F000001), 0x4B000001)
check("recip nan", recip(0x7FC00001), NAN)
check("recip +0", recip(0), POS_INF)
check("recip -0", recip(SIGN), NEG_INF)
check("recip -subnormal", recip(neg_subnormal), NEG_INF)
check("recip inf", recip(POS_INF), 0)
check("recip -inf", recip(NEG_INF), SIGN)
check("recip 1", recip(one), one)
check("recip 2", recip(0x40000000), 0x3F000000)
check("recip -4", recip(0xC0800000), 0xBE800000)
check("recip huge", recip(0x7E800000), 0x00800000)
check("recip huger", recip(0x7F000000), 0)
check("recip too huge", recip(0x7F7FFFFF), 0)
check("recip -too huge", recip(0xFF400000), SIGN)
check("recip min normal", recip(0x00800000), 0x7E800000)
check("seed range", (fp32.recip_seed(0), fp32.recip_seed(127)), (255, 128))
check("i2f 0", int_to_fp(0), 0)
check("i2f -1", int_to_fp(-1), SIGN | one)
check("i2f tie", int_to_fp((1 << 24) + 1), 0x4B800000)
check("i2f tie odd", int_to_fp((1 << 24) + 3), 0x4B800002)
check("i2f 51 bit", int_to_fp(-(1 << 50)), 0xD8800000)
check("snap 0", snap(0), (0, 0))
check("snap -0", snap(SIGN), (0, 0))
check("snap half pixel", snap(fp32.f2b(0.5)), (128, 0))
check("snap tie even", snap(fp32.f2b(1.5 / 256)), (2, 0))
check("snap tie even down", snap(fp32.f2b(2.5 / 256)), (2, 0))
check("snap tie neg", snap(fp32.f2b(-2.5 / 256)), (-2, 0))
check("snap max", snap(fp32.f2b(32767.99609375)), ((1 << 23) - 1, 0))
check("snap max rounds out", snap(fp32.f2b(32767.998046875)), (-(1 << 23), 1))
check("snap min", snap(fp32.f2b(-32768.0)), (-(1 << 23), 0))
check("snap below min", snap(fp32.f2b(-32768.00390625)), ((1 << 23) - 1, 1))
check("snap inf", snap(POS_INF)[1], 1)
check("snap nan", snap(NAN)[1], 1)
check("snap huge", snap(0x7F000000)[1], 1)

# random cases against numpy
rng = random.Random(20240611)
counts = {"fmul": 0, "fadd": 0, "fsub": 0, "recip": 0, "int_to_fp": 0, "snap": 0}
with numpy.errstate(all="ignore"):
    for trial in range(40000):
        a = random_normal(rng)
        b = random_normal(rng) if trial % 2 else random_normal(rng, max(1, fp32.exponent_field(a) - 30), min(254, fp32.exponent_field(a) + 30))
        want = np_bits(np_value(a) * np_value(b))
        if comparable(want):
            counts["fmul"] += 1
            check(f"fmul {hexs(a)} {hexs(b)}", hexs(fmul(a, b)), hexs(want))
        want = np_bits(np_value(a) + np_value(b))
        if comparable(want):
            counts["fadd"] += 1
            check(f"fadd {hexs(a)} {hexs(b)}", hexs(fadd(a, b)), hexs(want))
        want = np_bits(np_value(a) - np_value(b))
        if comparable(want):
            counts["fsub"] += 1
            check(f"fsub {hexs(a)} {hexs(b)}", hexs(fsub(a, b)), hexs(want))

    for trial in range(20000):
        d = random_normal(rng, 2, 252)
        got = recip(d)
        exact = numpy.float64(1.0) / numpy.float64(np_value(d))
        nearest = np_bits(exact)
        if comparable(nearest):
            counts["recip"] += 1
            distance = abs((got & 0x7FFFFFFF) - (nearest & 0x7FFFFFFF))
            if fp32.sign_of(got) != fp32.sign_of(d) or distance > 2:
                failures.append(f"recip {hexs(d)}: got {hexs(got)}, nearest {hexs(nearest)}")

    for trial in range(20000):
        width = rng.randint(1, 51)
        n = rng.getrandbits(width) * rng.choice((1, -1))
        counts["int_to_fp"] += 1
        check(f"int_to_fp {n}", hexs(int_to_fp(n)), hexs(np_bits(numpy.float64(n))))

    for trial in range(20000):
        p = random_normal(rng, 100, 145)
        scaled = numpy.float64(np_value(p)) * 256.0
        if not numpy.isfinite(scaled):
            continue
        counts["snap"] += 1
        value = int(numpy.rint(scaled))
        bad = 0 if fp32.FIX_MIN <= value <= fp32.FIX_MAX else 1
        got_fix, got_bad = snap(p)
        if got_bad != bad or (not bad and got_fix != value):
            failures.append(f"snap {hexs(p)}: got {(got_fix, got_bad)}, want {(value, bad)}")

for name, count in counts.items():
    print(f"{name:10s} {count:6d} random cases")
if failures:
    for line in failures[:20]:
        print("FAIL", line)
    print(f"{len(failures)} failures")
    sys.exit(1)
print("fp32 self-check passed")
