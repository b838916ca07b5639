#!/usr/bin/env python3
import pathlib
import sys

# MEMORIES
# window order: name, word bits, words
MEMORIES = (
    ("tap0", 32, 256),
    ("tap1", 32, 256),
    ("dly0", 48, 256),
    ("dly1", 48, 256),
    ("surv0", 64, 512),
    ("surv1", 64, 512),
    ("ref0", 32, 512),
    ("ref1", 32, 512),
    ("cos", 16, 256),
    ("sin", 16, 256),
)

SEQUENCE_WORDS = 512           # every memory steps through this many addresses

# MARCH C-
# Each element: ascending, then its operations as (write, data bit). Data
# bit 0 stands for the background word and 1 for its inverse.
MARCH = (
    (True, ((True, 0),)),
    (True, ((False, 0), (True, 1))),
    (True, ((False, 1), (True, 0))),
    (False, ((False, 0), (True, 1))),
    (False, ((False, 1), (True, 0))),
    (True, ((False, 0),)),
)
BACKGROUNDS = (0, 1)           # solid, then columns striped in alternate bits

# SIGNATURE REGISTER
# x^16 + x^14 + x^13 + x^11 + 1 in Galois form, zero seed
FEEDBACK = 0x6801
SIGNATURE_BITS = 16


def pattern(width, background, data):
    """Even bits carry the data bit, odd bits the data bit XOR the background."""
    word = 0
    for bit in range(width):
        word |= (data ^ (background if bit & 1 else 0)) << bit
    return word


def rotated_left(value, amount):
    mask = (1 << SIGNATURE_BITS) - 1
    return ((value << amount) | (value >> (SIGNATURE_BITS - amount))) & mask


def folded(word, width):
    """XOR of the 16-bit chunks, chunk k > 0 rotated left by 2k - 1."""
    value = word & 0xFFFF
    for chunk in range(1, width // 16):
        value ^= rotated_left((word >> (16 * chunk)) & 0xFFFF, 2 * chunk - 1)
    return value


def compacted(state, value):
    carry = state >> (SIGNATURE_BITS - 1)
    state = (state << 1) & ((1 << SIGNATURE_BITS) - 1)
    return state ^ (FEEDBACK if carry else 0) ^ value


def march(width, words):
    """Run the self-test on one ideal memory and return its signature."""
    memory = [0] * words
    state = 0
    for background in BACKGROUNDS:
        for ascending, operations in MARCH:
            order = range(SEQUENCE_WORDS) if ascending else range(SEQUENCE_WORDS - 1, -1, -1)
            for address in order:
                if address >= words:
                    continue
                for write, data in operations:
                    if write:
                        memory[address] = pattern(width, background, data)
                    else:
                        state = compacted(state, folded(memory[address], width))
    return state


def signatures():
    """BIST_SIG0 to BIST_SIG9 in window order."""
    return [march(width, words) for _, width, words in MEMORIES]


def write_signatures(folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "signatures.hex").write_text("".join(f"{value:04x}\n" for value in signatures()))


def main():
    values = signatures()
    for index, (name, _, _) in enumerate(MEMORIES):
        print(f"BIST_SIG{index} {name} 0x{values[index]:04X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
