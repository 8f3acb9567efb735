"""Figures of the project's own rows of signoff/pending, each KEY [FIGURE, ...]  REASON."""
import collections
import os
import re

NUMBER = re.compile(r"[-+]?\d+\.(\d+)")
PLURALS = {"pin": "pins", "marker": "markers", "miss": "misses"}
ROW = re.compile(r"(\S+)\s+\[([^\[\]]*)\]\s+(\S.*)")

Figure = collections.namedtuple("Figure", "values text")


class RowError(Exception):
    pass


def read_figure(key, text, units, names):
    """One figure: its name where names are given, then a number for each unit.

    A count (a unit of no decimals) is a whole number from 1, with its unit in the plural from 2. A time carries
    exactly the unit's decimals.
    """
    words = text.split()
    name = words.pop(0) if names is not None and words else None
    expected = " ".join(([name or "|".join(names)] if names is not None else [])
                        + [f"N {PLURALS[unit]}" if decimals == 0 else f"X.{'X' * decimals} {unit}"
                           for unit, decimals in units])
    if (names is not None and name not in names) or len(words) != 2 * len(units):
        raise RowError(f"{key}: '{text.strip()}' can't be read as '{expected}'")
    values = []
    for (unit, decimals), number, word in zip(units, words[0::2], words[1::2]):
        if decimals == 0:
            good = re.fullmatch(r"[1-9]\d*", number) and word == (unit if number == "1" else PLURALS[unit])
            value = int(number) if good else None
        else:
            match = NUMBER.fullmatch(number)
            good = match and len(match.group(1)) == decimals and word == unit
            value = float(number) if good else None
        if not good:
            raise RowError(f"{key}: '{text.strip()}' can't be read as '{expected}'")
        values.append(value)
    return name, Figure(tuple(values), text.strip())


def figures(path, key, units, names=None):
    """The figures of row KEY by name, under None where they take no name; None where the list has no such row.

    units gives each number's unit, in the singular, and its decimals, so (("pin", 0), ("ps", 1)) reads
    "fast 1 pin -11.1 ps".
    """
    if not os.path.exists(path):
        raise RowError(f"no pending list at {path}")
    rows = [line.strip() for line in open(path)
            if line.split()[:1] == [key] or line.startswith(key + "[")]
    if not rows:
        return None
    if len(rows) > 1:
        raise RowError(f"{key} stands {len(rows)} times in {path}")
    match = ROW.fullmatch(rows[0])
    if not match:
        raise RowError(f"{key} in {path} gives no figures or no reason: a row reads KEY [FIGURE, ...]  REASON")
    found = {}
    for text in match.group(2).split(","):
        name, figure = read_figure(key, text, units, names)
        if name in found:
            raise RowError(f"{key}: two figures for {name or 'the key'}")
        found[name] = figure
    return found


def over(measured, figure, decimals):
    """Whether a measurement is larger than a row's figure, at the decimals that the row prints."""
    return round(measured, decimals) > round(figure, decimals)
