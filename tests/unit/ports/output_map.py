"""Output order of the drain, written from the index maps of the specification."""


def lengths():
    """Every supported (a, b, c) with its length N."""
    result = []
    for a in range(9):
        for b in range(6):
            for c in range(4):
                n = 12 * 2**a * 3**b * 5**c
                if n <= 3240:
                    result.append((a, b, c, n))
    return result


def factors(a, b, c):
    return 2 ** (a + 2), 3 ** (b + 1), 5**c


def reverse_digits(value, radices):
    """Digit reversal: value = d0 + r0 d1 + r0 r1 d2 + ..., result = sum d_i S_i."""
    size = 1
    for radix in radices:
        size *= radix
    span = size
    result = 0
    for radix in radices:
        span //= radix
        result += (value % radix) * span
        value //= radix
    return result


def n1_radices(a):
    """Radix sequence of n1' (size 2^(a+1)): radix-4 passes, then one radix-2 pass."""
    count = a + 1
    return [4] * (count // 2) + [2] * (count % 2)


def output_map(a, b, c, base):
    """For k = 0 .. N-1, the set word and the half that hold output k."""
    p2, p3, p5 = factors(a, b, c)
    n = p2 * p3 * p5
    order = []
    for k in range(n):
        k1 = k % p2
        k2 = k % p3
        k3 = k % p5
        half = k1 & 1
        n1 = reverse_digits(k1 >> 1, n1_radices(a))
        n2 = reverse_digits(k2, [3] * (b + 1))
        n3 = reverse_digits(k3, [5] * c)
        element = ((n // p2) * n1 + (n // p3) * n2 + (n // p5) * n3) % (n // 2)
        local_word = (element >> 1) + (element & 1) * (n // 4)
        word = (base // 2 + local_word) % 2048
        order.append((word, half))
    return order


if __name__ == "__main__":
    for a, b, c, n in lengths():
        order = output_map(a, b, c, 0)
        assert len(set(order)) == n, (a, b, c)
        assert all(word < n // 2 for word, _ in order), (a, b, c)
    print(f"output map is a permutation for all {len(lengths())} lengths")
