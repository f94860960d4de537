# Wight-DPD system model

import capture
import correlator
import forward
import pa
import solver
import timing
from fixed import wrap

DEPTH = timing.MEMORY_DEPTH
K = 3 * DEPTH
N = K + 1
FRAME = timing.FRAME

# Register map
ID = 0x000
CONFIG = 0x004
GAIN = 0x008
DELAY = 0x00C
COMMAND = 0x010
STATUS = 0x014
IRQ_STATUS = 0x018
IRQ_ENABLE = 0x01C
ADAPT_CYCLES = 0x020
SHADOW = 0x040
ACTIVE = 0x080
SUMS = 0x400

# Release 1.2 skips version 2
RELEASES = {"1.0.1": 1, "1.1": 1, "1.1.1": 1, "1.2": 3}
RELEASE = "1.1.1"

START = 1
ABORT = 2
SWAP = 4
CLEAR_SUMS = 8

# Phases
IDLE = 0
CAPTURE = 1
PASSES = 2
LOAD = 3
TRIANGULARIZE = 4
BACK_SUBSTITUTE = 5
UPDATE = 6
WAIT_SWAP = 7
CLEAR = 8

# APB operation codes
OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_POLL = 3
OP_WAIT = 4

FLAG_ERROR = 1
FLAG_TIMED = 2
FLAG_EXACT = 4

POLL_LIMIT = 100000


def shadow_address(i):
    return SHADOW + 4 * i


def active_address(i):
    return ACTIVE + 4 * i


def sum_address(n):
    return SUMS + 8 * n


def config_value(step_shift=0, batch=0, keep=0, accumulate_only=0, narrowband=0):
    return step_shift | (batch << 4) | (keep << 8) | (accumulate_only << 9) | (narrowband << 10)


def id_value(release):
    return 0x57440000 | (RELEASES[release] << 8) | DEPTH


def config_mask(release):
    return 0x7F7 if RELEASES[release] >= 3 else 0x3F7


class ModelError(Exception):
    pass


class Operation:
    def __init__(self, op, address=0, data=0, mask=0, cycle=0, timed=False, refused=None, note="", exact=False):
        self.op = op
        self.address = address
        self.data = data
        self.mask = mask
        self.cycle = cycle
        self.timed = timed or exact
        self.exact = exact
        self.refused = refused
        self.note = note
        self.error = False
        self.start = None
        self.effect = None
        self.end = None

    def flags(self):
        return ((FLAG_ERROR if self.error else 0) | (FLAG_TIMED if self.timed else 0)
                | (FLAG_EXACT if self.exact else 0))

    def checked_mask(self):
        if self.op == OP_READ and self.error:
            return 0
        return self.mask


class Variant:
    def __init__(self, name, start_delay, latency, access):
        self.name = name
        self.start_delay = start_delay
        self.latency = latency
        self.access = access


FAST = Variant("fast", *timing.APB_FAST)
SLOW = Variant("slow", *timing.APB_SLOW)


class Adaptation:
    def __init__(self, start, config, gain, delay):
        self.start = start
        self.step_shift = config & 7
        self.batch = (config >> 4) & 15
        self.keep = (config >> 8) & 1
        self.accumulate_only = (config >> 9) & 1
        self.narrowband = (config >> 10) & 1
        self.gain = gain
        self.delay = delay
        self.captures = []
        self.capture_end = None
        self.solve = None
        self.swap_cycle = None
        self.outcome = None


class System:
    def __init__(self, inputs, operations, cycles, loop_delay=pa.LOOP_DELAY, variant=FAST,
                 observations=None, initial_sums=None, amplifier=pa.amplify, release=RELEASE):
        if release not in RELEASES:
            raise ModelError("unknown release %s" % release)
        self.release = release
        self.inputs = inputs
        self.amplifier = amplifier
        self.operations = operations
        self.cycles = cycles
        self.loop_delay = loop_delay
        self.variant = variant
        self.external_observations = observations

        # Core registers after reset
        self.active = forward.identity(DEPTH)
        self.shadow = forward.identity(DEPTH)
        self.copy = solver.copy_from_active(self.active)
        self.swap_pending = False
        self.swap_from_apb = False
        self.config = 0
        self.gain = 0x400
        self.delay = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.adapt_cycles = 0
        self.busy = False
        self.phase = IDLE
        self.singular = False
        self.aborted = False
        self.saturated = False
        self.sums = list(initial_sums) if initial_sums is not None else [None] * (K * N)
        self.staged_low = None

        # Sequencer
        self.events = {}
        self.generation = 0
        self.adaptation = None
        self.adaptations = []
        self.capture_data = None
        self.pass_vectors = None
        self.aborted_capture_end = None

        # Streams and logs
        self.dac = []
        self.observations = []
        self.input_register = []
        self.observation_register = []
        self.active_log = []
        self.taps = forward.TapLine(DEPTH)
        self.pa_previous = 0
        self.swaps = []
        self.passes = []
        self.log = []

    # Event scheduling

    def schedule(self, cycle, action, *arguments):
        self.events.setdefault(cycle, []).append((self.generation, action, arguments))

    def note(self, text):
        self.log.append((self.cycle, text))

    # Sequencer

    def start_adaptation(self, t):
        adaptation = Adaptation(t, self.config, self.gain, self.delay)
        self.adaptation = adaptation
        self.adaptations.append(adaptation)
        self.busy = True
        self.singular = False
        self.aborted = False
        self.saturated = False
        self.note("START k=%d batch=%d keep=%d acc=%d gain=%d delay=%d" % (
            adaptation.step_shift, adaptation.batch, adaptation.keep,
            adaptation.accumulate_only, adaptation.gain, adaptation.delay))
        self.phase = CAPTURE
        self.schedule(t + 1, self.capture_start, 0)

    def capture_start(self, t, index):
        # Wait for a capture that an ABORT left running
        # The capture unit takes the next start in the cycle after that capture's end, and the new capture
        # waits for the frame boundary after it.
        if self.aborted_capture_end is not None and t <= self.aborted_capture_end:
            self.schedule(self.aborted_capture_end + 1, self.capture_start, index)
            return
        boundary = (t // FRAME + 1) * FRAME
        end = capture.end_cycle(boundary, self.adaptation.delay)
        self.phase = CAPTURE
        self.adaptation.captures.append({"start": t, "boundary": boundary, "end": end})
        self.schedule(end, self.capture_done, index, boundary)

    def capture_done(self, t, index, boundary):
        words = capture.capture(self.input_register, self.observation_register, boundary,
                                self.adaptation.delay)
        self.capture_data = capture.memories(*words)
        inputs, observations = capture.replay(*words)
        self.pass_vectors = correlator.pass_inputs(inputs, observations, self.adaptation.gain, DEPTH)
        self.adaptation.captures[index]["inputs"] = inputs
        self.adaptation.captures[index]["observations"] = observations
        self.adaptation.capture_end = t
        self.phase = PASSES
        self.note("capture %d done, boundary %d" % (index, boundary))
        for p in range(K):
            self.schedule(t + (p + 1) * timing.T_PASS, self.pass_done, index, p)

    def pass_done(self, t, index, row):
        adaptation = self.adaptation
        if index == 0 and not adaptation.keep:
            start = [0] * N
        else:
            start = self.sums[row * N:(row + 1) * N]
            if None in start:
                raise ModelError("running sums of row %d are undefined at cycle %d" % (row, t))
        vectors, errors = self.pass_vectors
        row_sums, hit = correlator.run_pass(vectors, errors, row, start, DEPTH)
        self.sums[row * N:(row + 1) * N] = row_sums
        self.passes.append({"cycle": t, "capture": index, "row": row, "sums": row_sums, "saturated": hit})
        if hit:
            self.saturated = True
        if row < K - 1:
            return

        if index < adaptation.batch:
            self.schedule(t + 1, self.capture_start, index + 1)
        elif adaptation.accumulate_only:
            self.schedule(t + 1, self.finish, "done")
        else:
            self.schedule(t + 1, self.solver_start)

    def solver_start(self, t):
        adaptation = self.adaptation
        adaptation.solve = solver.solve(self.sums, self.copy, adaptation.step_shift, DEPTH, adaptation.narrowband)
        adaptation.solve["start"] = t
        self.phase = LOAD
        self.schedule(t + timing.T_LOAD, self.set_phase, TRIANGULARIZE)
        if adaptation.solve["singular"]:
            self.schedule(t + timing.T_SINGULAR, self.solver_singular)
            return
        self.schedule(t + timing.T_LOAD + timing.T_TRI, self.set_phase, BACK_SUBSTITUTE)
        self.schedule(t + timing.T_SOLVE - timing.T_UPDATE, self.set_phase, UPDATE)
        self.schedule(t + timing.T_SOLVE, self.swap_request)

    def set_phase(self, t, phase):
        self.phase = phase

    def solver_singular(self, t):
        self.singular = True
        self.note("solver singular")
        self.schedule(t + 1, self.finish, "error")

    def swap_request(self, t):
        solve = self.adaptation.solve
        self.copy = list(solve["copy"])
        self.shadow = list(solve["shadow"])
        self.phase = WAIT_SWAP
        self.schedule(t + 1, self.set_pending, False)

    def set_pending(self, t, from_apb):
        self.swap_pending = True
        self.swap_from_apb = from_apb

    def swap_done(self, t):
        if self.adaptation is not None and self.phase == WAIT_SWAP:
            adaptation = self.adaptation
            adaptation.swap_cycle = t
            self.adapt_cycles = min(t - adaptation.capture_end, 65535)
            self.note("swap, ADAPT_CYCLES %d" % (t - adaptation.capture_end))
            self.schedule(t + 1, self.finish, "done")

    def finish(self, t, outcome):
        if outcome == "done":
            self.irq_status |= 1
        else:
            self.irq_status |= 2
        self.adaptation.outcome = outcome
        self.adaptation.end = t
        self.note("adaptation %s" % outcome)
        self.busy = False
        self.phase = IDLE
        self.adaptation = None

    def abort(self, t):
        if not self.busy or self.phase in (UPDATE, WAIT_SWAP, CLEAR):
            return
        # Let a started capture run on to its end
        if self.phase == CAPTURE and self.adaptation.captures:
            end = self.adaptation.captures[-1]["end"]
            if end >= t:
                self.aborted_capture_end = end
                self.note("aborted capture runs on to %d" % end)
        self.generation += 1
        self.aborted = True
        self.irq_status |= 2
        self.adaptation.outcome = "aborted"
        self.adaptation.end = t
        self.note("abort in phase %d" % self.phase)
        self.adaptation = None
        self.schedule(t + timing.T_ABORT, self.abort_done)

    def abort_done(self, t):
        self.busy = False
        self.phase = IDLE

    def clear_sums(self, t):
        self.busy = True
        self.phase = CLEAR
        self.schedule(t + timing.T_CLEAR, self.clear_done)

    def clear_done(self, t):
        self.sums = [0] * (K * N)
        self.busy = False
        self.phase = IDLE

    # Register file

    def status(self):
        return (int(self.busy) | (int(self.swap_pending) << 1) | (int(self.singular) << 2)
                | (int(self.aborted) << 3) | (int(self.saturated) << 4) | (self.phase << 8))

    def read_sum(self, n, high):
        value = self.sums[n]
        if value is None:
            raise ModelError("read of undefined running sum %d at cycle %d" % (n, self.cycle))
        if high:
            return (value >> 32) & 0xFFFFFFFF
        return value & 0xFFFFFFFF

    def read(self, address):
        address &= 0xFFC
        if address == ID:
            return id_value(self.release), False
        if address == CONFIG:
            return self.config, False
        if address == GAIN:
            return self.gain, False
        if address == DELAY:
            return self.delay, False
        if address == COMMAND:
            return 0, False
        if address == STATUS:
            return self.status(), False
        if address == IRQ_STATUS:
            return self.irq_status, False
        if address == IRQ_ENABLE:
            return self.irq_enable, False
        if address == ADAPT_CYCLES:
            return self.adapt_cycles, False
        if SHADOW <= address < SHADOW + 4 * K:
            return self.shadow[(address - SHADOW) // 4] & 0xFFFFFFFF, False
        if ACTIVE <= address < ACTIVE + 4 * K:
            return self.active[(address - ACTIVE) // 4] & 0xFFFFFFFF, False
        if SUMS <= address < SUMS + 8 * K * N:
            if self.busy:
                return 0, True
            n = (address - SUMS) // 8
            return self.read_sum(n, address & 4), False
        return 0, True

    def write(self, address, data, t):
        address &= 0xFFC
        if address == CONFIG:
            self.config = data & config_mask(self.release)
            return False
        if address == GAIN:
            self.gain = data & 0xFFF
            return False
        if address == DELAY:
            self.delay = data & 0x1FF
            return False
        if address == COMMAND:
            return self.command(data & 0xF, t)
        if address == IRQ_STATUS:
            self.irq_status &= ~(data & 3)
            return False
        if address == IRQ_ENABLE:
            self.irq_enable = data & 3
            return False
        if SHADOW <= address < SHADOW + 4 * K:
            if self.busy or self.swap_pending:
                return True
            self.shadow[(address - SHADOW) // 4] = wrap(data, 14)
            return False
        if SUMS <= address < SUMS + 8 * K * N:
            if self.busy:
                return True
            n = (address - SUMS) // 8
            if address & 4:
                if self.staged_low is None:
                    raise ModelError("SUM_HI write without a staged low word at cycle %d" % t)
                self.sums[n] = wrap(((data & 0xFF) << 32) | self.staged_low, 40)
            else:
                self.staged_low = data & 0xFFFFFFFF
            return False
        return True

    def command(self, bits, t):
        if bits == 0:
            return False
        if bits & (bits - 1):
            return True
        if bits == START:
            if self.busy:
                return True
            self.start_adaptation(t)
            return False
        if bits == ABORT:
            self.abort(t)
            return False
        if bits == SWAP:
            if self.busy:
                return True
            self.schedule(t + 1, self.set_pending, True)
            return False
        if self.busy:
            return True
        self.clear_sums(t)
        return False

    # APB operations

    def next_operation(self, previous_end):
        while self.operation_index < len(self.operations):
            operation = self.operations[self.operation_index]
            if operation.op == OP_END:
                operation.start = operation.end = previous_end
                self.operation_index = len(self.operations)
                break
            if operation.op == OP_WAIT:
                operation.start = operation.end = max(operation.cycle, previous_end)
                previous_end = operation.end
                self.operation_index += 1
                continue
            # The bench starts an exact operation in its own cycle, so only the latency to the core varies
            if operation.exact:
                if previous_end > operation.cycle:
                    raise ModelError("exact operation %d (%s) set for cycle %d, previous one ends at %d" % (
                        self.operation_index, operation.note, operation.cycle, previous_end))
                start = operation.cycle
            else:
                start = max(operation.cycle + self.variant.start_delay, previous_end)
            if operation.timed and start > operation.cycle + timing.APB_TIMED_SLACK:
                raise ModelError("timed operation %d (%s) would start at %d, cycle %d" % (
                    self.operation_index, operation.note, start, operation.cycle))
            operation.start = start
            operation.effect = start + self.variant.latency
            operation.polls = 0
            self.pending_operation = operation
            return
        self.pending_operation = None
        self.script_end = previous_end

    def apb_step(self, t):
        operation = self.pending_operation
        if operation is None or operation.effect != t:
            return

        if operation.op == OP_WRITE:
            operation.error = self.write(operation.address, operation.data, t)
        elif operation.op == OP_READ:
            value, operation.error = self.read(operation.address)
            operation.data = value
        else:
            value, error = self.read(operation.address)
            operation.error = error
            operation.polls += 1
            if (value & operation.mask) != (operation.data & operation.mask):
                if t - operation.start > POLL_LIMIT:
                    raise ModelError("poll %d (%s) timed out" % (self.operation_index, operation.note))
                operation.effect = t + self.variant.access
                return
            operation.value = value

        if operation.refused is not None and operation.refused != operation.error:
            raise ModelError("operation %d (%s) at cycle %d: refused %s, expected %s" % (
                self.operation_index, operation.note, t, operation.error, operation.refused))
        operation.end = t - self.variant.latency + self.variant.access
        self.operation_index += 1
        self.next_operation(operation.end)

    # Streams

    def forward_step(self, t):
        self.active_log.append(self.active)
        if t >= timing.DRIVE_TO_OUTPUT:
            lane0, lane1 = self.inputs[t - timing.DRIVE_TO_OUTPUT]
            coefficients = self.active_log[t - timing.DRIVE_TO_OUTPUT + 1 + timing.INPUT_TO_PRODUCTS]
            out0 = forward.output(coefficients, self.taps.push(lane0))
            out1 = forward.output(coefficients, self.taps.push(lane1))
            self.dac.append((out0, out1))
        else:
            self.dac.append((0, 0))

        if self.external_observations is not None:
            self.observations.append(self.external_observations[t])
        elif t >= self.loop_delay:
            lane0, lane1 = self.dac[t - self.loop_delay]
            y0 = self.amplifier(lane0, self.pa_previous)
            y1 = self.amplifier(lane1, lane0)
            self.pa_previous = lane1
            self.observations.append((y0, y1))
        else:
            self.observations.append((0, 0))

        if t == 0:
            self.input_register.append((0, 0))
            self.observation_register.append((0, 0))
        else:
            self.input_register.append(self.inputs[t - 1])
            self.observation_register.append(self.observations[t - 1])

    def boundary(self, t):
        if t % FRAME != 0 or not self.swap_pending:
            return
        self.active = list(self.shadow)
        self.swap_pending = False
        self.swaps.append((t, list(self.active), self.swap_from_apb))
        if self.swap_from_apb:
            self.copy = solver.copy_from_active(self.active)
        self.swap_done(t)

    def run(self):
        self.operation_index = 0
        self.pending_operation = None
        self.script_end = None
        self.cycle = 0
        self.next_operation(0)
        for t in range(self.cycles):
            self.cycle = t
            self.boundary(t)
            for generation, action, arguments in self.events.pop(t, []):
                if generation == self.generation or action in (self.abort_done, self.set_pending):
                    action(t, *arguments)
            self.forward_step(t)
            self.apb_step(t)
        if self.pending_operation is not None or self.operation_index < len(self.operations):
            raise ModelError("APB script unfinished after %d cycles" % self.cycles)
        return self
