#!/usr/bin/env python3
# Point port admission, cycle model

import argparse
import random
import sys

QUEUE_WORDS = 3
CONFIG_ENTRIES = 2
TILE_ENTRIES = 4
RULES = ("release-1.3", "p1", "v1-reserve", "v1-plain")


class Beat:
    def __init__(self, number, valid, last, first):
        self.number = number
        self.valid = valid
        self.last = last
        self.first = first


class Slot:
    def __init__(self, beat=None, first=False):
        self.beat = beat
        self.first = first


class Fault(Exception):
    pass


class Port:
    def __init__(self, rule, beats, environment, seed):
        self.rule = rule
        self.beats = beats
        self.environment = environment
        self.random = random.Random(seed)
        self.cycle = 0

        # source
        self.offered = 0
        self.presenting = False
        self.accept_cycles = []
        self.take_cycles = []

        # port register and input slots
        self.ready = False
        self.tile_first = True
        self.input_slot = Slot()
        self.buffer_slot = Slot()

        # point register and its three rows
        self.busy = False
        self.phase = 0
        self.point = None
        self.point_first = False
        self.stages = [None] * 4

        # output queue and the admission counts
        self.queue = []
        self.pending = 0
        self.entries = 0
        self.tile_pending = False
        self.tile_queue = 0
        self.staged = []

    # Environment of one cycle
    def stimulus(self):
        env = self.environment
        if not self.presenting and self.offered < len(self.beats):
            self.presenting = self.random.random() >= env["gap"]
        stage_ready = self.random.random() >= env["stall"]
        push = self.entries < CONFIG_ENTRIES and self.random.random() < env["push"]
        builder_pop = self.tile_queue > 0 and self.random.random() < env["builder"]
        return stage_ready, push, builder_pop

    def step(self):
        stage_ready, push, builder_pop = self.stimulus()
        offered = self.beats[self.offered] if self.presenting else None
        accept = offered is not None and self.ready
        tile_ready = self.tile_queue < TILE_ENTRIES
        config_room = self.entries != 0 and tile_ready and not self.tile_pending
        point_free = not self.busy or self.phase == 2

        # Check the interface rule at a first beat
        if accept and self.tile_first and not config_room:
            raise Fault("first beat %d taken at the port with no configuration entry or tile-queue room"
                        % offered.number)

        # Choose the beat the point register takes
        if self.rule == "release-1.3":
            head = Slot(offered, self.tile_first) if accept else Slot()
            take = accept
        else:
            head = self.buffer_slot if self.buffer_slot.beat else self.input_slot
            take = head.beat is not None and point_free
            if self.rule == "p1":
                take = take and self.pending != QUEUE_WORDS and (not head.first or config_room)
        if take and not point_free:
            raise Fault("beat %d overwrote the point register" % head.beat.number)
        if take and head.first and not config_room:
            raise Fault("tile of beat %d started with no configuration entry or tile-queue room"
                        % head.beat.number)
        pop_entry = take and head.first

        # Move the input slots
        if self.rule != "release-1.3":
            take_buffer = take and self.buffer_slot.beat is not None
            take_input = take and not take_buffer
            input_held = self.input_slot.beat is not None and not take_input
            input_moves = input_held and (self.buffer_slot.beat is None or take_buffer)
            if accept and input_held and not input_moves:
                raise Fault("beat %d overwrote the input register" % self.input_slot.beat.number)
            if input_moves:
                buffer_next = self.input_slot
            elif take_buffer:
                buffer_next = Slot()
            else:
                buffer_next = self.buffer_slot
            if accept:
                input_next = Slot(offered, self.tile_first)
            elif input_held and not input_moves:
                input_next = self.input_slot
            else:
                input_next = Slot()

        # Output queue
        last_stage = self.stages[3]
        word_done = last_stage is not None and last_stage[0] == 2
        stage_pop = len(self.queue) > 0 and stage_ready
        if word_done and len(self.queue) - stage_pop == QUEUE_WORDS:
            raise Fault("staging word of beat %d lost at a full output queue" % last_stage[1].number)

        # Registered admission terms
        counted = accept if self.rule in ("release-1.3", "v1-reserve") else take
        pending_next = self.pending + counted - stage_pop
        entries_next = self.entries + push - pop_entry
        config_next = entries_next != 0 and tile_ready and not self.tile_pending and not pop_entry
        first_next = offered.last if accept else self.tile_first

        if self.rule == "release-1.3":
            free_next = not accept and not (self.busy and self.phase == 0)
            ready_next = free_next and pending_next != QUEUE_WORDS and (not first_next or config_next)
        elif self.rule == "p1":
            room = buffer_next.beat is None
            first_held = (buffer_next.beat is not None and buffer_next.first) or \
                         (input_held and not input_moves and self.input_slot.first)
            claim_free = config_next and not first_held
            if accept:
                ready_next = room and claim_free and not self.tile_first
            else:
                ready_next = room and (not self.tile_first or claim_free)
        else:
            # The port rule as it stood, run from the registered beat
            room = buffer_next.beat is None
            if self.rule == "v1-plain":
                first_next = self.tile_first
            ready_next = room and pending_next != QUEUE_WORDS and (not first_next or config_next)

        # Record the transfer
        if accept:
            self.accept_cycles.append(self.cycle)
            self.offered += 1
            self.presenting = False

        if take:
            self.take_cycles.append(self.cycle)

        # Clock the edge
        self.stages = [(self.phase, self.point, self.point_first) if self.busy else None] + self.stages[:3]
        if take:
            self.busy, self.phase, self.point, self.point_first = True, 0, head.beat, head.first
        elif self.busy and self.phase == 2:
            self.busy, self.phase = False, 0
        elif self.busy:
            self.phase += 1
        if stage_pop:
            self.staged.append(self.queue.pop(0))
        if word_done:
            self.queue.append((last_stage[1], last_stage[2]))
        if self.rule != "release-1.3":
            self.input_slot, self.buffer_slot = input_next, buffer_next
        if self.tile_pending and tile_ready:
            self.tile_queue += 1
        self.tile_pending = pop_entry or (self.tile_pending and not tile_ready)
        self.tile_queue -= builder_pop
        self.pending = pending_next
        self.entries = entries_next
        if accept:
            self.tile_first = offered.last
        self.ready = ready_next
        self.cycle += 1


def make_beats(sizes):
    beats = []
    for size in sizes:
        if size == 0:
            beats.append(Beat(len(beats), False, True, True))
            continue
        for index in range(size):
            beats.append(Beat(len(beats), True, index == size - 1, index == 0))
    return beats


def run(rule, beats, environment, seed, cycles):
    port = Port(rule, beats, environment, seed)
    while len(port.staged) < len(beats) and port.cycle < cycles:
        port.step()
    return port


def check_order(port, beats):
    for position, (beat, first) in enumerate(port.staged):
        if beat is not beats[position]:
            raise Fault("staging word %d holds beat %d" % (position, beat.number))
        if first != beat.first:
            raise Fault("staging word %d has first flag %d" % (position, first))
    if len(port.staged) != len(beats):
        raise Fault("%d of %d staging words after %d cycles" % (len(port.staged), len(beats), port.cycle))


# Sustained stream of long tiles, nothing else waiting
def steady(rule, seed):
    beats = make_beats([256, 256, 256])
    environment = {"gap": 0.0, "stall": 0.0, "push": 1.0, "builder": 1.0}
    port = run(rule, beats, environment, seed, 10000)
    check_order(port, beats)
    rate = (port.accept_cycles[-1] - port.accept_cycles[0]) / len(beats)
    taken = (port.take_cycles[-1] - port.take_cycles[0]) / len(beats)
    print("point_admission: %s steady, %d points, %.3f cycles a point at the port, %.3f at the point register"
          % (rule, len(beats), rate, taken))
    if rate > 3.0:
        raise Fault("%.3f cycles a point is over 3" % rate)


# Short and empty tiles with source gaps, staging stalls and late pushes
def stalls(rule, seed):
    shuffle = random.Random(seed)
    sizes = [0 if shuffle.random() < 0.15 else shuffle.randint(1, 24) for _ in range(24)]
    beats = make_beats(sizes)
    environment = {"gap": 0.3, "stall": 0.45, "push": 0.08, "builder": 0.1}
    port = run(rule, beats, environment, seed, 20000)
    check_order(port, beats)


# Long tiles into a staging side that is often not ready
def backpressure(rule, seed):
    beats = make_beats([64] * 6)
    environment = {"gap": 0.0, "stall": 0.5, "push": 1.0, "builder": 1.0}
    port = run(rule, beats, environment, seed, 20000)
    check_order(port, beats)


# A full tile queue stops the stream at the first beat of the fifth tile
def full(rule, seed):
    sizes = [6, 1, 0, 5, 7, 3, 4]
    beats = make_beats(sizes)
    environment = {"gap": 0.0, "stall": 0.0, "push": 1.0, "builder": 0.0}
    port = run(rule, beats, environment, seed, 500)
    waiting = sum(max(size, 1) for size in sizes[:TILE_ENTRIES])
    if port.offered != waiting or port.ready:
        raise Fault("%d beats taken at a full tile queue with pt_ready %d, expected %d and 0"
                    % (port.offered, port.ready, waiting))
    print("point_admission: %s full tile queue, stops after %d beats" % (rule, port.offered))


def check_rule(rule, seeds):
    failures = 0
    for name, scenario, count in (("steady", steady, 1), ("full", full, 1), ("backpressure", backpressure, seeds),
                                  ("stalls", stalls, seeds)):
        try:
            for seed in range(1, count + 1):
                scenario(rule, seed)
        except Fault as fault:
            print("point_admission: %s %s FAIL at seed %d, %s" % (rule, name, seed, fault))
            failures += 1
    if failures == 0:
        print("point_admission: %s backpressure and stalls, %d seeds each in order, no word lost" % (rule, seeds))
        print("point_admission: %s PASS" % rule)
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", choices=RULES, action="append")
    parser.add_argument("--seeds", type=int, default=200)
    arguments = parser.parse_args()
    rules = arguments.rule or ["release-1.3", "p1"]
    passed = [check_rule(rule, arguments.seeds) for rule in rules]
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
