#!/usr/bin/env python3
"""Replay the testbench's TRACE lines through the reference model."""

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pct_model import (BANKS, BASE, REVISIONS, SET_COUNTS, SETS, STATUS_WIDTH, PathCongestionTable,
                       Response, fold, lookup_fields, status_bits, status_mask)

# Events of one edge are applied in this order. A response at an edge answers a
# lookup from an earlier edge, so it goes before lookups that may reuse its tag,
# and a CFG line holds only for lookups accepted after its edge.
EDGE_ORDER = {"RSP": 0, "ACK": 1, "LKP": 2, "CFG": 3}
FIELD_WIDTHS = {"ACK": 24, "LKP": 16, "RSP": 6}

FIELDS = ("path", "new_destination", "new_flowlet", "ecn_level")


class Replay:
    def __init__(self, revision=BASE, sets=SETS):
        self.revision = revision
        self.sets = sets
        self.failures = 0
        self.passed = 0
        self.responses = 0
        self.status_reads = 0
        self.dropped = 0
        self.run_name = None
        self.model = None
        self.reset_edge = None
        self.outstanding = {}
        self.bank_queues = [deque() for _ in range(BANKS)]
        self.pending = []

    def fail(self, line_number, text):
        self.failures += 1
        run = self.run_name if self.run_name is not None else "-"
        print(f"FAIL run {run} line {line_number}: {text}")

    # runs and resets

    def start_run(self, name):
        self.end_run()
        self.run_name = name
        self.model = None
        self.reset_edge = None

    def end_run(self):
        for lookup in sorted(self.outstanding.values(), key=lambda item: item["line"]):
            self.fail(lookup["line"], f"lookup tag 0x{lookup['tag']:03x} accepted at edge "
                                      f"{lookup['edge']} was never answered")
        self.outstanding.clear()
        for queue in self.bank_queues:
            queue.clear()

    def reset(self, edge):
        self.dropped += len(self.outstanding)
        self.outstanding.clear()
        for queue in self.bank_queues:
            queue.clear()
        self.model = PathCongestionTable(self.revision, self.sets)
        self.reset_edge = edge
        self.returned_reads = [[0] * STATUS_WIDTH for _ in range(BANKS)]

    def time_base(self, line_number, edge):
        if self.reset_edge is None:
            self.fail(line_number, "operation before any RESET")
            return None
        if edge < self.reset_edge:
            self.fail(line_number, f"edge {edge} is before the reset edge {self.reset_edge}")
            return None
        return edge - self.reset_edge

    # edge events

    def flush(self):
        for line_number, kind, edge, values in sorted(
                self.pending, key=lambda event: (event[2], EDGE_ORDER[event[1]], event[0])):
            getattr(self, "on_" + kind.lower())(line_number, edge, *values)
        self.pending.clear()

    def on_ack(self, line_number, edge, data):
        time_base = self.time_base(line_number, edge)
        if time_base is not None:
            self.model.accept_ack(time_base, data)

    def on_lkp(self, line_number, edge, data):
        time_base = self.time_base(line_number, edge)
        if time_base is None:
            return
        tag = lookup_fields(data)["tag"]
        if tag in self.outstanding:
            self.fail(line_number, f"lookup tag 0x{tag:03x} reused before its response")
            return

        bank = fold(data, self.sets)[0]
        lookup = {"line": line_number, "edge": edge, "tag": tag, "bank": bank,
                  "expected": self.model.accept_lookup(time_base, data)}
        self.outstanding[tag] = lookup
        self.bank_queues[bank].append(lookup)

    def on_rsp(self, line_number, edge, data):
        self.responses += 1
        tag = data & 0xFFF
        lookup = self.outstanding.pop(tag, None)
        if lookup is None:
            self.fail(line_number, f"response tag 0x{tag:03x} at edge {edge} has no waiting lookup")
            return

        # One bank answers in lookup order, so older lookups still waiting are lost
        queue = self.bank_queues[lookup["bank"]]
        while queue[0] is not lookup:
            skipped = queue.popleft()
            del self.outstanding[skipped["tag"]]
            self.fail(line_number, f"lookup tag 0x{skipped['tag']:03x} accepted at edge "
                                   f"{skipped['edge']} was skipped by the response to tag "
                                   f"0x{tag:03x} of bank {lookup['bank']}")
        queue.popleft()

        expected = Response.unpack(lookup["expected"])
        seen = Response.unpack(data)
        wrong = [f"{name} {getattr(seen, name)} (expected {getattr(expected, name)})"
                 for name in FIELDS if getattr(seen, name) != getattr(expected, name)]
        if wrong:
            self.fail(line_number, f"response tag 0x{tag:03x} at edge {edge}, lookup at edge "
                                   f"{lookup['edge']}: " + ", ".join(wrong))
        else:
            self.passed += 1

    def on_cfg(self, line_number, edge, address, value):
        if self.time_base(line_number, edge) is not None:
            self.model.write_register(address, value)

    # status reads

    def on_stat(self, line_number, bank, word):
        self.status_reads += 1
        if not 0 <= bank < BANKS:
            self.fail(line_number, f"status read of bank {bank}")
            return
        if word & ~status_mask(self.revision):
            self.fail(line_number, f"status word 0x{word:04x} of bank {bank} has reserved bits set")
        if self.model is None:
            if word:
                self.fail(line_number, "status read before any RESET returned events")
            return

        # Each event is returned by exactly one read, so no more reads can
        # return a bit than there were events of its kind. The read window
        # leaves the exact word open.
        for bit in status_bits(self.revision):
            if not (word >> bit) & 1:
                continue
            self.returned_reads[bank][bit] += 1
            events = self.model.event_counts[bank][bit]
            if self.returned_reads[bank][bit] > events:
                self.fail(line_number, f"status bit {bit} of bank {bank} returned with no "
                                       f"unreported event ({events} events, "
                                       f"{self.returned_reads[bank][bit]} reads)")

    # parsing

    def feed(self, line_number, words):
        kind = words[0]
        if kind == "RUN":
            self.flush()
            self.start_run(" ".join(words[1:]))
        elif kind == "RESET":
            self.flush()
            self.reset(int(words[1]))
        elif kind == "STAT":
            self.flush()
            self.on_stat(line_number, int(words[1]), int(words[2], 16))
        elif kind in FIELD_WIDTHS:
            if len(words) != 3 or len(words[2]) != FIELD_WIDTHS[kind]:
                raise ValueError("wrong field count or width")
            self.pending.append((line_number, kind, int(words[1]), (int(words[2], 16),)))
        elif kind == "CFG":
            if len(words) != 4:
                raise ValueError("wrong field count")
            self.pending.append((line_number, kind, int(words[1]),
                                 (int(words[2], 16), int(words[3], 16))))
        else:
            raise ValueError("unknown event")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logfile")
    parser.add_argument("--revision", choices=REVISIONS, default=BASE,
                        help="revision whose behaviour the trace is held to (default: %(default)s)")
    parser.add_argument("--sets", type=int, choices=SET_COUNTS, default=SETS,
                        help="sets a bank of the design under test (default: %(default)s)")
    arguments = parser.parse_args()

    try:
        with open(arguments.logfile, encoding="utf-8", errors="replace") as log:
            lines = log.readlines()
    except OSError as error:
        print(f"FAIL cannot read {arguments.logfile}: {error}")
        print("0 passed, 1 failed")
        return 1

    replay = Replay(arguments.revision, arguments.sets)
    trace_lines = 0
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) < 2 or words[0] != "TRACE":
            continue
        trace_lines += 1
        try:
            replay.feed(line_number, words[1:])
        except (ValueError, IndexError) as error:
            replay.fail(line_number, f"unreadable trace line ({error}): {line.strip()}")
    replay.flush()
    replay.end_run()

    if trace_lines == 0:
        replay.fail(0, f"no TRACE lines in {arguments.logfile}")

    print(f"{replay.responses} responses, {replay.status_reads} status reads, "
          f"{replay.dropped} lookups dropped by reset")
    print(f"{replay.passed} passed, {replay.failures} failed")
    return 1 if replay.failures else 0


if __name__ == "__main__":
    sys.exit(main())
