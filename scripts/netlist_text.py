# Reading a structural Verilog netlist as write_verilog gives it

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    # The netlist's words, without comments.
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def instance_pins(words, bits, error):
    # Read an instance statement's words (cell, name, then named connections in parentheses)
    # and return the cell, the name as written and each pin's bits from the bits function.
    # A statement of any other form raises error.
    if len(words) < 3 or words[2] != "(":
        raise error(f"cannot read the statement that begins '{' '.join(words[:4])}'")
    cell, name = words[0], words[1]
    pins = {}
    k = 3
    while k < len(words) - 1:
        if words[k] == ",":
            k += 1
            continue
        if words[k] != ".":
            raise error(f"instance {name} has a connection by order")
        pin = words[k + 1]
        depth = 0
        start = k + 2
        for end in range(start, len(words)):
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            if depth == 0:
                break
        pins[pin] = bits(words[start + 1:end])
        k = end + 1
    return cell, name, pins
