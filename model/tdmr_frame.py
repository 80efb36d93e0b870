#!/usr/bin/env python3
"""Expected output words of a frame, and the original banking's drain cycle by cycle."""

import argparse
import sys

MASK64 = (1 << 64) - 1


def mix64(value):
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def data_bits(seed, frame, symbol):
    """Bits (b0, b1) of data symbol `symbol` of tx frame `frame`, as the bench's source sends them."""
    key = ((seed & 0xFFFF) << 48) | (((frame + 32768) & 0xFFFF) << 32) | (symbol & 0xFFFFFFFF)
    value = mix64(key)
    return value & 1, (value >> 1) & 1


def soft_bit(value, shift):
    scaled = value >> shift
    return 3 - max(-4, min(3, scaled))


def active_entries(enable, number):
    active = []
    for k in range(8):
        taken = any(active[lower] and number[lower] == number[k] for lower in range(k))
        active.append(bool(enable[k]) and number[k] <= 95 and not taken)
    return active


def frame_words(seed, frame, slot, rows, columns, enable, number):
    """Output words of one frame in drain order, flags included."""
    active = active_entries(enable, number)
    length = slot // 5
    last = max((k for k in range(8) if active[k]), default=-1)
    words = []
    for k in range(8):
        if not active[k]:
            continue
        for n in range(rows * columns):
            column, row = divmod(n, rows)
            word = row * columns + column
            soft = 0
            for t in range(5):
                b0, b1 = data_bits(seed, frame, number[k] * slot + 5 * word + t)
                soft |= (7 if b0 else 0) << (6 * t)
                soft |= (7 if b1 else 0) << (6 * t + 3)
            first = int(n == 0)
            final = int(k == last and n == rows * columns - 1)
            words.append(final << 31 | first << 30 | soft)
    return words


def drain(words, ready, depth=5, latency=4):
    """Cycle trace (valid, word) of the original banking's drain for a ready pattern.

    A read issues while the reads in flight and the words queued are fewer than `depth`, counting
    the word that leaves in the same cycle; a read reaches the queue `latency` cycles after issue.
    """
    in_flight = []
    queue = []
    issued = 0
    trace = []
    for cycle_ready in ready:
        valid = bool(queue)
        trace.append((valid, queue[0] if valid else None))
        leaves = valid and cycle_ready
        arriving = [w for (age, w) in in_flight if age == latency - 1]
        in_flight = [(age + 1, w) for (age, w) in in_flight if age < latency - 1]
        if leaves:
            queue.pop(0)
        queue.extend(arriving)
        if issued < len(words) and len(in_flight) + len(queue) < depth:
            in_flight.append((0, words[issued]))
            issued += 1
    return trace


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frame", type=int, default=3)
    parser.add_argument("--slot", type=int, default=20)
    parser.add_argument("--rows", type=int, default=2)
    parser.add_argument("--columns", type=int, default=2)
    parser.add_argument("--channels", default="40,7,95,12,0,55,63,31")
    parser.add_argument("--enable", default="11111111")
    args = parser.parse_args()
    number = [int(text) for text in args.channels.split(",")]
    enable = [int(text) for text in args.enable]
    for index, word in enumerate(frame_words(args.seed, args.frame, args.slot, args.rows, args.columns, enable, number)):
        sys.stdout.write(f"{index} {word:08x}\n")


if __name__ == "__main__":
    main()
