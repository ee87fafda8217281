#!/usr/bin/python3
"""Report link symbol stream generator."""

import argparse
import random
import sys

# 5b/6b codes abcdei for running disparity -1 and +1
CODE6 = {
    0: ("100111", "011000"), 1: ("011101", "100010"), 2: ("101101", "010010"),
    3: ("110001", "110001"), 4: ("110101", "001010"), 5: ("101001", "101001"),
    6: ("011001", "011001"), 7: ("111000", "000111"), 8: ("111001", "000110"),
    9: ("100101", "100101"), 10: ("010101", "010101"), 11: ("110100", "110100"),
    12: ("001101", "001101"), 13: ("101100", "101100"), 14: ("011100", "011100"),
    15: ("010111", "101000"), 16: ("011011", "100100"), 17: ("100011", "100011"),
    18: ("010011", "010011"), 19: ("110010", "110010"), 20: ("001011", "001011"),
    21: ("101010", "101010"), 22: ("011010", "011010"), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110", "100110"), 26: ("010110", "010110"),
    27: ("110110", "001001"), 28: ("001110", "001110"), 29: ("101110", "010001"),
    30: ("011110", "100001"), 31: ("101011", "010100"),
}
K28_6 = ("001111", "110000")

# 3b/4b codes fghj for running disparity -1 and +1
CODE4 = {
    0: ("1011", "0100"), 1: ("1001", "1001"), 2: ("0101", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("1010", "1010"), 6: ("0110", "0110"), 7: ("1110", "0001"),
}
CODE4_A7 = ("0111", "1000")
CODE4_K = {
    0: ("1011", "0100"), 1: ("0110", "1001"), 2: ("1010", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("0101", "1010"), 6: ("1001", "0110"), 7: ("0111", "1000"),
}

K28_5 = (True, 0xBC)
K27_7 = (True, 0xFB)
K29_7 = (True, 0xFD)
CONTROLS = {0x1C + 32 * y for y in range(8)} | {0xF7, 0xFB, 0xFD, 0xFE}


def disparity(bits, rd):
    ones = bits.count("1")
    if 2 * ones > len(bits):
        return 1
    if 2 * ones < len(bits):
        return 0
    return rd


def encode(control, value, rd):
    """Return (code string a..j, new running disparity); rd is 0 for -1, 1 for +1."""
    if control and value not in CONTROLS:
        raise ValueError("no such control symbol %02x" % value)
    x, y = value & 31, value >> 5
    six = (K28_6 if control and x == 28 else CODE6[x])[rd]
    rd = disparity(six, rd)
    if control:
        four = CODE4_K[y][rd]
    elif y == 7 and ((rd == 0 and x in (17, 18, 20)) or (rd == 1 and x in (11, 13, 14))):
        four = CODE4_A7[rd]
    else:
        four = CODE4[y][rd]
    rd = disparity(four, rd)
    return six + four, rd


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def self_check():
    assert encode(True, 0xBC, 0) == ("0011111010", 1)
    assert encode(True, 0xBC, 1) == ("1100000101", 0)
    assert encode(True, 0xFB, 0)[0] == "1101101000"
    assert encode(True, 0xFD, 0)[0] == "1011101000"
    assert encode(False, 0xB5, 0)[0] == "1010101010"
    assert encode(False, 0x4A, 0)[0] == "0101010101"
    assert crc16(b"123456789") == 0x29B1
    for rd in (0, 1):
        codes = set()
        for control in (False, True):
            for value in range(256):
                if control and value not in CONTROLS:
                    continue
                code, _ = encode(control, value, rd)
                assert code not in codes
                codes.add(code)
        assert len(codes) == 268


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--records", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--symbols", required=True, help="output: one line per symbol time")
    parser.add_argument("--expected", required=True, help="output: expected reports.hex")
    parser.add_argument("--flip", nargs=3, type=int, metavar=("LANE", "SYMBOL", "BIT"),
                        help="invert one bit of the stream")
    parser.add_argument("--bad-crc", type=int, metavar="FRAME", help="corrupt lane 1's CRC")
    parser.add_argument("--late-frame", type=int, metavar="FRAME",
                        help="start lane 1's frame one symbol late")
    parser.add_argument("--wrong-disparity", type=int, metavar="SYMBOL",
                        help="send one idle with the wrong running disparity on lane 0")
    args = parser.parse_args()

    self_check()
    rng = random.Random(args.seed)

    # symbols per lane as (control, value)
    lanes = [[K28_5] * 4, [K28_5] * 4]
    expected = []
    for frame in range(args.records):
        idle = rng.choice([0, 0, 1, 2, 5, 17])
        for lane in lanes:
            lane.extend([K28_5] * idle)
        words = [rng.getrandbits(32) for _ in range(4)]
        if frame % 5 == 0:
            words = [0x00000000, 0xFFFFFFFF, 0xFBBCFD00, 0x0000BC00 + frame]
        expected.append("%08x %08x %08x %08x" % tuple(words))
        for lane_index, lane in enumerate(lanes):
            data = b"".join(w.to_bytes(4, "big") for w in words[2 * lane_index:2 * lane_index + 2])
            crc = crc16(data)
            if lane_index == 1 and frame == args.bad_crc:
                crc ^= 0x0100
            body = [K27_7] + [(False, b) for b in data]
            body += [(False, crc >> 8), (False, crc & 0xFF), K29_7]
            if lane_index == 1 and frame == args.late_frame:
                lane.append(K28_5)
                lane.extend(body)
                lanes[0].append(K28_5)
            else:
                lane.extend(body)
    for lane in lanes:
        lane.extend([K28_5] * 8)

    # encode both lanes from negative disparity
    codes = [[], []]
    for lane_index in (0, 1):
        rd = 0
        for position, (control, value) in enumerate(lanes[lane_index]):
            code, new_rd = encode(control, value, rd)
            if lane_index == 0 and position == args.wrong_disparity and (control, value) == K28_5:
                code, _ = encode(control, value, 1 - rd)
                new_rd = rd
            rd = new_rd
            codes[lane_index].append(int(code, 2))
    length = len(codes[0])
    assert len(codes[1]) == length
    if args.flip:
        lane, symbol, bit = args.flip
        codes[lane][symbol] ^= 1 << (9 - bit)

    with open(args.symbols, "w") as handle:
        for code0, code1 in zip(codes[0], codes[1]):
            handle.write("%03x %03x\n" % (code0, code1))
    with open(args.expected, "w") as handle:
        handle.write("# w0(32) w1(32) w2(32) w3(32)\n")
        for line in expected:
            handle.write(line + "\n")
    print("report_stream: %d records, %d symbols per lane" % (len(expected), length))
    return 0


if __name__ == "__main__":
    sys.exit(main())
