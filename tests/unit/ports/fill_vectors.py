"""Beats, descriptors and expected writes for the fill testbench, from the fill rules."""

import random
import sys


def magnitude(value):
    value &= 0xFFFF
    return (~value & 0x7FFF) if value & 0x8000 else value


def fill_model(descriptors, beats):
    """Apply the fill rules of the specification to a beat stream."""
    queue = list(descriptors)
    writes = []
    users = []
    counts = {"early": 0, "late_users": 0, "late_beats": 0, "mismatch": 0, "resync": 0}
    resync = True
    mode = "idle"
    late_tag = None
    late_seen = False
    fill_pointer = 0
    samples = []
    user = None

    def complete(samples, padded):
        nonlocal mode
        tag, length, base = user
        samples = samples + [0] * (length - len(samples))
        headroom = 0
        for w in range(length // 2):
            low = samples[2 * w]
            high = samples[2 * w + 1]
            writes.append(((base + 2 * w) % 8192, (high << 32) | low))
        for sample in samples:
            headroom |= magnitude(sample) | magnitude(sample >> 16)
        users.append((base, headroom))

    for data, tag, last in beats:
        if mode == "late" and tag == late_tag:
            counts["late_beats"] += 1
            if not late_seen:
                counts["late_users"] += 1
                late_seen = True
            if last:
                mode = "idle"
            continue
        if mode in ("idle", "late"):
            if resync and tag != queue[0][0]:
                counts["resync"] += 1
                continue
            descriptor_tag, length = queue.pop(0)
            user = (descriptor_tag, length, fill_pointer)
            fill_pointer = (fill_pointer + length) % 8192
            samples = []
            resync = False
            mode = "open"
        samples.append(data)
        if tag != user[0]:
            counts["mismatch"] += 1
        if len(samples) == user[1]:
            complete(samples, False)
            if last:
                mode = "idle"
            else:
                mode = "late"
                late_tag = tag
                late_seen = False
        elif last:
            counts["early"] += 1
            complete(samples, True)
            mode = "idle"
    assert mode != "open", "stream ends inside a user"
    return writes, users, counts


def user_beats(rng, tag, count, last_at=None, beat_tag=None):
    beats = []
    for index in range(count):
        data = rng.getrandbits(32)
        if rng.random() < 0.1:
            data = 0
        beats.append([data, tag if beat_tag is None else beat_tag, 0])
    if last_at is not None:
        beats[last_at][2] = 1
    return beats


def scenario(rng):
    descriptors = []
    beats = []

    def add(tag, length, count=None, last_at="end", beat_tag=None):
        descriptors.append((tag, length))
        count = length if count is None else count
        position = count - 1 if last_at == "end" else last_at
        beats.extend(user_beats(rng, tag, count, position, beat_tag))

    # dropped after reset until the head's tag comes
    beats.extend(user_beats(rng, 9, 3))
    add(1, 12)
    add(2, 24)
    # early TLAST on an odd and an even sample
    add(3, 12, count=8)
    add(4, 24, count=5)
    # TLAST on the first sample
    add(5, 12, count=1)
    # late TLAST
    add(6, 12, count=15)
    # beats past N without TLAST, ended by the next user's tag
    add(7, 12, count=14, last_at=None)
    add(8, 36)
    # beats with another tag are data
    add(9, 60, beat_tag=10)
    # no TLAST, then a user with another tag
    add(11, 12, last_at=None)
    # large users that run into the drained pointer
    add(13, 3240)
    add(14, 2916)
    add(15, 3072)
    add(0, 1080)
    add(1, 12)
    # no TLAST, then a user with the same tag, whose beats are dropped up to its TLAST
    add(12, 12, last_at=None)
    add(12, 24)
    return descriptors, beats


if __name__ == "__main__":
    folder = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    descriptors, beats = scenario(rng)
    writes, users, counts = fill_model(descriptors, beats)
    with open(f"{folder}/descriptors.hex", "w") as file:
        for tag, length in descriptors:
            file.write(f"{(1 << 20) | (tag << 12) | length:06x}\n")
        file.write("000000\n")
    with open(f"{folder}/beats.hex", "w") as file:
        for data, tag, last in beats:
            file.write(f"{(1 << 40) | (last << 36) | (tag << 32) | data:011x}\n")
        file.write("0" * 11 + "\n")
    with open(f"{folder}/writes.hex", "w") as file:
        for address, data in writes:
            file.write(f"1{address:04x}{data:016x}\n")
        file.write("0" * 21 + "\n")
    with open(f"{folder}/users.hex", "w") as file:
        for base, headroom in users:
            file.write(f"1{base:04x}{headroom:04x}\n")
        file.write("0" * 9 + "\n")
    with open(f"{folder}/counts.hex", "w") as file:
        for name in ("early", "late_users", "late_beats", "mismatch", "resync"):
            file.write(f"{counts[name]:08x}\n")
    print(f"{len(descriptors)} users, {len(beats)} beats, {len(writes)} writes, counts {counts}")
