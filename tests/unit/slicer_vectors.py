"""Writes every value of every modulation with the model's decision and error."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import evm_model as model  # noqa: E402


def main(path):
    lines = []
    for modulation in range(4):
        for value in range(-32768, 32768):
            d, e = model.slice_part(value, modulation)
            lines.append("{:x} {:04x} {:04x} {:04x}".format(modulation, value & 0xFFFF, d & 0xFFFF, e & 0xFFFF))
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
