# ----------------------------------------------------------------------------
# block_model_damage.py    A damaged copy of a block Liberty model
# ----------------------------------------------------------------------------
#
# Bad input of the model check (make handoff-model-check-bad): the copy loses
# every arc of one output pin, gets 10 ps more on each clock-to-output delay
# of another, and 10 ps more on the early arcs alone of a third. The check
# must name all three pins.
#
#   python3 tests/cases/block_model_damage.py SOURCE.lib DAMAGED.lib

import re
import sys

MISSING = "s_axi_rdata[5]"
SLOWER = "dac_data[7]"
LATER_EARLY = "dac_data[12]"
EXTRA_PS = 10.0
EARLY_MODE = 'mode(analysis, "early");'


def group_end(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced group")


def pin_span(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        raise ValueError(f"no pin {name}")
    return start, group_end(text, text.index("{", start))


def drop_timing(pin):
    while True:
        start = pin.find("timing()")
        if start < 0:
            return pin
        pin = pin[:start] + pin[group_end(pin, pin.index("{", start)) + 1:]


def slow_down(pin):
    def shift(match):
        values = [float(value) + EXTRA_PS for value in match.group(2).split(",")]
        return match.group(1) + ",".join(f"{value:.5f}" for value in values) + '")'

    result, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)"\)',
                            shift, pin)
    if count == 0:
        raise ValueError("no delay table to shift")
    return result


def slow_down_early(pin):
    result = ""
    count = 0
    while True:
        start = pin.find("timing()")
        if start < 0:
            break
        end = group_end(pin, pin.index("{", start))
        group = pin[start:end + 1]
        if EARLY_MODE in group:
            group = slow_down(group)
            count += 1
        result += pin[:start] + group
        pin = pin[end + 1:]
    if count == 0:
        raise ValueError("no early arc to shift")
    return result + pin


def main():
    source, damaged = sys.argv[1:3]
    text = open(source).read()
    for name, change in ((MISSING, drop_timing), (SLOWER, slow_down), (LATER_EARLY, slow_down_early)):
        start, end = pin_span(text, name)
        text = text[:start] + change(text[start:end + 1]) + text[end + 1:]
    open(damaged, "w").write(text)
    print(f"block_model_damage: {MISSING} without arcs, {SLOWER} {EXTRA_PS:.0f} ps slower, "
          f"{LATER_EARLY} early arcs {EXTRA_PS:.0f} ps later")


if __name__ == "__main__":
    main()
