"""Users and expected output beats for the drain testbench."""

import random
import sys

from output_map import lengths, output_map


def write_vectors(folder, selection, seed):
    rng = random.Random(seed)
    table = {n: (a, b, c) for a, b, c, n in lengths()}
    users = []
    beats = []
    set_index = 0
    set_total = 0
    set_count = 0
    base = rng.randrange(0, 4096, 2)
    for n in selection:
        a, b, c = table[n]
        if set_total + n > 4096 or set_count == 16:
            set_index += 1
            set_total = 0
            set_count = 0
        tag = rng.randrange(16)
        exponent = rng.randrange(32)
        users.append((set_index, tag, a, b, c, n, base, exponent))
        for k, (word, half) in enumerate(output_map(a, b, c, base)):
            sample = 2 * word + half
            last = int(k == n - 1)
            beats.append(((tag << 5 | exponent) << 40) | (last << 32) | sample)
        base = (base + n) % 4096
        set_total += n
        set_count += 1
    with open(f"{folder}/users.hex", "w") as file:
        for set_index, tag, a, b, c, n, base, exponent in users:
            word = (set_index << 56) | (tag << 52) | (a << 48) | (b << 44) | (c << 40) | (n << 28) | (base << 16) | exponent
            file.write(f"{word:016x}\n")
        file.write("ff" + "0" * 14 + "\n")
    with open(f"{folder}/expected.hex", "w") as file:
        for beat in beats:
            file.write(f"{beat:016x}\n")
        file.write("ff" + "0" * 14 + "\n")
    return len(users), len(beats)


if __name__ == "__main__":
    folder = sys.argv[1]
    mode = sys.argv[2]
    if mode == "listed":
        selection = [12, 24, 60, 120, 1080, 2916, 3072, 3240]
    else:
        selection = [n for _, _, _, n in lengths()]
    users, beats = write_vectors(folder, selection, 1)
    print(f"{users} users, {beats} beats")
