# ----------------------------------------------------------------------------
# case_runner.py  Runs a case file against the model
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import are_model as m
import gen_cases as g

# Round figures for the bench and the engine; the runner only checks that a script
# is consistent, not the engine's timing.
RESULT_DELAY   = 8
MESSAGE_DELAY  = 4
APB_CYCLES     = 40
RELOAD_CYCLES  = 30
PCLK_TO_CLK    = 9
RESULT_ENTRIES = 13
QUEUE_ENTRIES  = 8


@dataclass
class Command:
    op:    int
    flags: int
    tag:   int
    gate:  int
    arg0:  int
    arg1:  int
    hdr:   int
    data:  int
    line:  int


@dataclass
class Expectation:
    command:  Command
    optional: bool = False
    matched:  bool = False


def parse(text):
    commands = []
    for number, line in enumerate(text.splitlines(), 1):
        word = line.split("//")[0].replace("_", "").strip()
        if not word:
            continue
        value = int(word, 16)
        commands.append(Command(
            op=value & 0xFF,
            flags=value >> 8 & 0xFFFF,
            tag=value >> 24 & 0xFFFF,
            gate=value >> 40 & 0xFFFF,
            arg0=value >> 56 & 0xFFFFFFFF,
            arg1=value >> 88 & 0xFFFFFFFF,
            hdr=value >> 120 & (1 << 48) - 1,
            data=value >> 168,
            line=number,
        ))
    return commands


class CaseError(Exception):
    pass


class Runner:
    """Plays one script cycle by cycle against the model, with the bench's matching rules."""

    def __init__(self, text):
        self.commands = parse(text)
        self.engine = m.Engine()
        self.cycle = 0
        self.pc = 0
        self.tags = set()
        self.ctb_queue = []
        self.ack_queue = []
        self.idle_ctb = 0
        self.idle_ack = 0
        self.expected_results = []
        self.expected_messages = []
        self.results_seen = 0
        self.messages_seen = 0
        self.result_pipe = []
        self.message_pipe = []
        self.credit_last = {}
        self.repeats = 0
        self.res_pattern = (0, 0, 0)
        self.cmsg_pattern = (0, 0, 0)
        self.busy_until = 0
        self.blocked = None
        self.reset_until = None
        self.reset_blocking = False
        self.watchdog = 200000
        self.finished = False
        self.beats = 0
        self.window = None
        self.detached = []
        self.detached_ok = False

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------

    def ready(self, pattern, start):
        low, high, flags = pattern
        if low == 0:
            return True
        elapsed = self.cycle - start
        if flags & g.ONCE:
            return elapsed >= low
        if flags & g.RANDOM:
            return (self.cycle * 2654435761 >> 7) % 65536 >= low
        if high == 0:
            return False
        return elapsed % (low + high) >= low

    def res_ready(self):
        return self.ready(self.res_pattern, self.res_start)

    def cmsg_ready(self):
        return self.ready(self.cmsg_pattern, self.cmsg_start)

    def core_ready(self):
        return not self.engine.core_in_reset and self.reset_until is None

    def result_space(self):
        return len(self.result_pipe) < RESULT_ENTRIES

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------

    def collect(self):
        for result in self.engine.results[self.results_seen:]:
            self.result_pipe.append((self.cycle + RESULT_DELAY, result))
        self.results_seen = len(self.engine.results)
        for word in self.engine.messages[self.messages_seen:]:
            self.message_pipe.append((self.cycle + MESSAGE_DELAY, word))
        self.messages_seen = len(self.engine.messages)

    def deliver(self):
        if self.result_pipe and self.result_pipe[0][0] <= self.cycle and self.res_ready():
            _, result = self.result_pipe.pop(0)
            self.match_result(result)
        if self.message_pipe and self.message_pipe[0][0] <= self.cycle and self.cmsg_ready():
            _, word = self.message_pipe.pop(0)
            self.match_message(word)

    def match_result(self, result):
        for expectation in self.expected_results:
            if not expectation.matched and expectation.command.hdr == result.header:
                if expectation.command.data != result.data:
                    raise CaseError(f"cycle {self.cycle}: result data differs from line "
                                    f"{expectation.command.line}")
                expectation.matched = True
                self.set_tag(expectation.command.tag)
                return
        raise CaseError(f"cycle {self.cycle}: unexpected result {m.decode_res(result.header)}")

    def match_message(self, word):
        for expectation in self.expected_messages:
            if not expectation.matched and expectation.command.arg0 == word:
                expectation.matched = True
                self.set_tag(expectation.command.tag)
                self.remember_credit(word)
                return
        fields = m.decode_cmsg(word)
        if fields["kind"] == m.CREDIT and self.credit_last.get(fields["slot"]) == word:
            self.repeats += 1
            return
        raise CaseError(f"cycle {self.cycle}: unexpected message {fields}")

    def remember_credit(self, word):
        fields = m.decode_cmsg(word)
        if fields["kind"] == m.CREDIT:
            self.credit_last[fields["slot"]] = word

    def set_tag(self, tag):
        if tag:
            self.tags.add(tag)

    def gate_open(self, command):
        return command.gate == 0 or command.gate in self.tags

    # ------------------------------------------------------------------------
    # Drivers
    # ------------------------------------------------------------------------

    def drive(self):
        if self.idle_ctb:
            self.idle_ctb -= 1
        elif self.ctb_queue:
            head = self.ctb_queue[0]
            if head.op == g.IDLE:
                self.ctb_queue.pop(0)
                self.idle_ctb = head.arg0 - 1
            elif self.gate_open(head) and self.core_ready() and self.result_space():
                self.ctb_queue.pop(0)
                self.engine.contribute(head.hdr, head.data)
                self.set_tag(head.tag)
                self.beats += 1
                if head.flags & g.WINDOW_START:
                    self.window = [self.cycle, self.beats, None, None]
                if head.flags & g.WINDOW_END:
                    self.window[2:] = [self.cycle, self.beats]

        if self.idle_ack:
            self.idle_ack -= 1
        elif self.ack_queue:
            head = self.ack_queue[0]
            if head.op == g.IDLE:
                self.ack_queue.pop(0)
                self.idle_ack = head.arg0 - 1
            elif self.gate_open(head) and self.core_ready():
                self.ack_queue.pop(0)
                self.engine.ack(head.arg0)
                self.set_tag(head.tag)

    def timers(self):
        if not self.core_ready():
            return
        credits = sum(1 for _, w in self.message_pipe if w & 3 == m.CREDIT)
        resends = len(self.message_pipe) - credits
        blocked = bool(self.ctb_queue) and not self.result_space()
        self.engine.advance(
            1,
            hold_free=credits >= QUEUE_ENTRIES,
            hold_open=resends >= QUEUE_ENTRIES or blocked,
            hold_complete=not self.res_ready() or len(self.result_pipe) > RESULT_ENTRIES - 4,
        )

    # ------------------------------------------------------------------------
    # Script
    # ------------------------------------------------------------------------

    def apb(self, command, write):
        if write:
            okay = self.engine.apb_write(command.arg0, command.arg1)
            data = 0
        else:
            data, okay = self.engine.apb_read(command.arg0)
        error = not okay
        if not command.flags & g.ANY_PSLVERR:
            if error != bool(command.flags & g.PSLVERR):
                raise CaseError(f"line {command.line}: pslverr {int(error)}")
        if write and command.flags & g.NOWAIT:
            self.detached_ok = okay
        if not write and not (error and command.flags & g.ANY_PSLVERR):
            mask = command.hdr & 0xFFFFFFFF
            expected = command.arg1
            if command.flags & g.OUTCOME and not self.detached_ok:
                expected = command.data & 0xFFFFFFFF
            if (data ^ expected) & mask:
                raise CaseError(f"line {command.line}: read {command.arg0:#x} gave {data:#x}, "
                                f"expected {expected:#x}")

    def step_detached(self):
        while self.detached and self.detached[0][0] <= self.cycle:
            _, command = self.detached.pop(0)
            self.apb(command, command.op == g.APB_WRITE)
            self.set_tag(command.tag)

    def sync_done(self, conditions):
        if conditions & g.SYNC_CTB and (self.ctb_queue or self.idle_ctb):
            return False
        if conditions & g.SYNC_ACK and (self.ack_queue or self.idle_ack):
            return False
        if conditions & g.SYNC_RESULTS and any(
                not e.matched and not e.optional for e in self.expected_results):
            return False
        if conditions & g.SYNC_MESSAGES and any(
                not e.matched and not e.optional for e in self.expected_messages):
            return False
        return True

    def start_core_reset(self, command):
        if command.flags & g.HELD_OUTPUTS:
            result_held = bool(self.result_pipe) and self.result_pipe[0][0] <= self.cycle
            message_held = bool(self.message_pipe) and self.message_pipe[0][0] <= self.cycle
            if not (result_held and not self.res_ready() and message_held and not self.cmsg_ready()):
                raise CaseError(f"line {command.line}: rst_n falls without a result and a "
                                "message held at the pins")
        self.engine.core_reset_assert()
        self.ctb_queue.clear()
        self.ack_queue.clear()
        self.idle_ctb = self.idle_ack = 0
        self.result_pipe.clear()
        self.message_pipe.clear()
        self.results_seen = len(self.engine.results)
        self.messages_seen = len(self.engine.messages)
        for expectation in self.expected_results + self.expected_messages:
            if not expectation.matched:
                expectation.matched = True
        self.reset_until = self.cycle + command.arg0 + RELOAD_CYCLES
        self.reset_blocking = not command.flags & g.NOWAIT

    def step_script(self):
        while self.pc < len(self.commands) and not self.finished:
            if self.blocked:
                kind, command, *rest = self.blocked
                if kind == "busy":
                    if self.cycle < self.busy_until:
                        return
                    if command.op in (g.APB_WRITE, g.APB_READ):
                        self.apb(command, command.op == g.APB_WRITE)
                    self.set_tag(command.tag)
                elif kind == "gate":
                    if not self.gate_open(command):
                        return
                    self.blocked = None
                    self.execute(command, gated=True)
                    continue
                elif kind == "sync":
                    if not self.sync_done(command.arg0):
                        if self.cycle > rest[0]:
                            raise CaseError(f"line {command.line}: SYNC limit")
                        return
                    self.set_tag(command.tag)
                elif kind == "poll":
                    if self.cycle < self.busy_until:
                        return
                    data, _ = self.engine.apb_read(command.arg0)
                    mask = command.hdr & 0xFFFFFFFF
                    if (data ^ command.arg1) & mask:
                        rest[0] -= 1
                        if rest[0] <= 0:
                            raise CaseError(f"line {command.line}: poll never met, {data:#x}")
                        self.busy_until = self.cycle + APB_CYCLES
                        return
                    self.set_tag(command.tag)
                elif kind == "reset":
                    if self.reset_until is not None or self.cycle < self.busy_until:
                        return
                    self.set_tag(command.tag)
                elif kind == "end":
                    self.step_end(command, rest)
                    return
                self.blocked = None
                self.pc += 1
                continue

            command = self.commands[self.pc]
            if command.gate and command.op not in (g.SEND, g.ACK, g.IDLE) \
                    and not self.gate_open(command):
                self.blocked = ("gate", command)
                return
            self.execute(command)
            if self.blocked:
                return

    def execute(self, command, gated=False):
        op = command.op
        if op == g.SEND:
            self.ctb_queue.append(command)
        elif op == g.ACK:
            self.ack_queue.append(command)
        elif op == g.IDLE:
            (self.ack_queue if command.flags & g.TO_ACK else self.ctb_queue).append(command)
        elif op == g.EXPECT_RESULT:
            self.expected_results.append(Expectation(command, bool(command.flags & g.OPTIONAL)))
        elif op == g.EXPECT_CMSG:
            self.expected_messages.append(Expectation(command, bool(command.flags & g.OPTIONAL)))
        elif op == g.WAIT:
            self.busy_until = self.cycle + command.arg0
            self.blocked = ("busy", command)
            return
        elif op == g.SYNC:
            self.blocked = ("sync", command, self.cycle + (command.arg1 or 20000))
            return
        elif op in (g.APB_WRITE, g.APB_READ) and command.flags & g.NOWAIT:
            start = max([self.cycle] + [due for due, _ in self.detached])
            self.detached.append((start + APB_CYCLES, command))
            self.pc += 1
            return
        elif op in (g.APB_WRITE, g.APB_READ):
            start = max([self.cycle] + [due for due, _ in self.detached])
            self.busy_until = start + APB_CYCLES
            self.blocked = ("busy", command)
            return
        elif op == g.APB_POLL:
            self.busy_until = self.cycle + APB_CYCLES
            self.blocked = ("poll", command, command.hdr >> 32 or 1000)
            return
        elif op == g.RES_READY:
            self.res_pattern = (command.arg0, command.arg1, command.flags)
            self.res_start = self.cycle
        elif op == g.CMSG_READY:
            self.cmsg_pattern = (command.arg0, command.arg1, command.flags)
            self.cmsg_start = self.cycle
        elif op == g.CORE_RESET:
            self.start_core_reset(command)
            if self.reset_blocking:
                self.blocked = ("reset", command)
                return
        elif op == g.APB_RESET:
            self.engine.apb_reset()
            if not command.flags & g.NOWAIT:
                self.busy_until = self.cycle + command.arg0 * PCLK_TO_CLK
                self.blocked = ("busy", command)
                return
        elif op == g.WATCHDOG:
            self.watchdog = command.arg0 or 200000
        elif op == g.END:
            self.blocked = ("end", command, "drain", self.cycle + (command.arg0 or 5000))
            return
        elif op != g.MARK:
            raise CaseError(f"line {command.line}: unknown op {op:#x}")
        if op not in (g.SEND, g.ACK, g.EXPECT_RESULT, g.EXPECT_CMSG):
            self.set_tag(command.tag)
        self.pc += 1

    def step_end(self, command, rest):
        phase, limit = rest
        if phase == "drain":
            if self.sync_done(g.SYNC_ALL) and not self.detached:
                self.blocked = ("end", command, "quiet", self.cycle + (command.arg1 or 64))
            elif self.cycle > limit:
                missing = [e.command.line for e in self.expected_results + self.expected_messages
                           if not e.matched and not e.optional]
                raise CaseError(f"END: drain limit, lines {missing[:10]} not met")
        elif self.cycle >= limit:
            self.finished = True

    # ------------------------------------------------------------------------
    # Main loop
    # ------------------------------------------------------------------------

    def run(self):
        self.res_start = self.cmsg_start = 0
        self.collect()
        while not self.finished:
            self.cycle += 1
            if self.cycle > self.watchdog:
                raise CaseError(f"watchdog at cycle {self.cycle}, line "
                                f"{self.commands[self.pc].line if self.pc < len(self.commands) else 'end'}")
            if self.reset_until is not None and self.cycle >= self.reset_until:
                self.reset_until = None
                self.engine.core_reset_release()
            self.step_detached()
            self.step_script()
            self.drive()
            self.timers()
            self.collect()
            self.deliver()
        return self.cycle


    def window_rate(self):
        """Beats per cycle between the window's handshakes, as the bench counts them."""
        start, first, end, last = self.window
        return (last - first) / (end - start)
