"""Cycle-level estimate of the PFB schedule for one epoch.

The estimate follows the issue rules of the specification at LANES = 4 and
counts cycles from the first accepted record to the last result beat. It
assumes the following, where the specification leaves timing open:

- The correlator offers a record in every cycle. A transfer takes the buffer
  port for two write cycles, and ``meas_ready`` is low while the intake holds
  a record that is not yet written, or while some lane queue is full.
- Starting a slot makes three buffer reads for each lane with a record (two
  record words and the aiding word), ahead of every intake write. The slot's
  first block may issue three cycles after the last of them. R is ready
  ``CN0_CYCLES`` later. State and noise reads use their own macros and are
  hidden under the buffer reads.
- A record waits for the time-out from the cycle in which its second word is
  written.
- A block waits until its gap has passed since the context's last
  operation (the gaps of ``model/program.py``).
- A bank read that would share a cycle with a bank write of either context
  delays its operation by one cycle.
- The model unit linearizes the lanes of a slot in turn (``LIN_CYCLES`` each)
  once the slot's predicted amplitude has written back, then computes the
  rows of update 0. The row of update k + 1 is requested after the nu block of
  update k has issued. Rows (``ROW_CYCLES`` a lane) go ahead of waiting
  linearizations, one lane's work at a time.
- The reciprocal takes the requests when S writes back and writes 1/S
  ``RECIP_LATENCY`` cycles later, for any number of contexts at once.
- The result port sends two beats a lane, one a cycle, starting
  ``RESULT_SETUP`` cycles after the final-state block has written back, one
  slot at a time. The slot is free after its last beat.

Run ``python3 -m model.schedule`` for the window of 128 channels in ascending
order at the full input rate with ``res_ready`` high.
"""

import argparse
from collections import deque
from dataclasses import dataclass, field

from model import program as prog

LANES = 4
QUEUE_DEPTH = 16
START_TIMEOUT = 32
READS_PER_LANE = 3
START_SETUP = 3
CN0_CYCLES = 15
WB_DELAY = 5
BANK_WRITE_DELAY = 6
RD_LEAD = 2
RECIP_LATENCY = 21
LIN_CYCLES = 19
ROW_CYCLES = 7
RESULT_SETUP = 2
CONTEXTS = 2
WINDOW_LIMIT = 14700


@dataclass
class Record:
    channel: int
    accepted: int
    queued: int = -1


@dataclass
class Slot:
    index: int
    channels: list = field(default_factory=list)
    started: int = -1
    reads_left: int = 0
    ready: int = -1
    r_ready: int = -1
    block: int = 0
    op: int = 0
    last_issue: int = -10**9
    last_bank_write: int = -10**9
    rows: dict = field(default_factory=dict)
    invs_ready: int = -1
    freed_at: int = -1
    state: str = "free"


@dataclass
class Job:
    kind: str
    slot: Slot
    update: int
    lanes_left: int
    release: int


class Schedule:
    def __init__(self, channels, lanes=LANES):
        self.lanes = lanes
        self.blocks = prog.program()
        self.source = deque(channels)
        self.total = len(channels)
        self.queues = [deque() for _ in range(lanes)]
        self.pending_writes = deque()
        self.intake_record = None
        self.reads_waiting = deque()
        self.slots = [Slot(i) for i in range(CONTEXTS)]
        self.in_flight = set()
        self.bank_writes = set()
        self.row_jobs = deque()
        self.lin_jobs = deque()
        self.model_busy_until = -1
        self.model_current = None
        self.current = None
        self.result_queue = deque()
        self.releasing = []
        self.result_busy_until = -1
        self.first_accept = None
        self.last_beat = None
        self.first_issue = None
        self.issued = 0
        self.bubbles = 0
        self.beats = 0
        self.retired = 0
        self.stall_reasons = {}
        self.last_transfer = -10

    # intake

    def room(self):
        counts = [len(queue) for queue in self.queues]
        if self.intake_record is not None:
            counts[self.intake_record.channel % self.lanes] += 1
        return all(count < QUEUE_DEPTH for count in counts)

    def intake(self, cycle):
        ready = self.intake_record is None and self.last_transfer != cycle - 1 and self.room()
        if ready and self.source:
            record = Record(self.source.popleft(), cycle)
            if self.first_accept is None:
                self.first_accept = cycle
            self.intake_record = record
            self.pending_writes.extend([record, record])
            self.last_transfer = cycle

    def buffer_port(self, cycle):
        if self.reads_waiting:
            slot = self.reads_waiting.popleft()
            slot.reads_left -= 1
            if slot.reads_left == 0:
                slot.ready = cycle + START_SETUP
                slot.r_ready = slot.ready + CN0_CYCLES
            return
        if self.pending_writes and self.pending_writes[0].accepted < cycle:
            record = self.pending_writes.popleft()
            if not self.pending_writes or self.pending_writes[0] is not record:
                record.queued = cycle
                self.queues[record.channel % self.lanes].append(record)
                self.intake_record = None

    # slot start

    def startable(self, lane):
        queue = self.queues[lane]
        return bool(queue) and queue[0].channel not in self.in_flight

    def start(self, cycle):
        free = [slot for slot in self.slots if slot.state == "free"]
        if not free:
            return
        lanes = [lane for lane in range(self.lanes) if self.startable(lane)]
        if not lanes:
            return
        oldest = min(self.queues[lane][0].queued for lane in lanes)
        if len(lanes) < self.lanes and cycle - oldest < START_TIMEOUT:
            return
        slot = free[0]
        slot.channels = []
        for lane in lanes:
            record = self.queues[lane].popleft()
            slot.channels.append(record.channel)
            self.in_flight.add(record.channel)
        slot.state = "starting"
        slot.started = cycle
        slot.reads_left = READS_PER_LANE * len(lanes)
        slot.block, slot.op = 0, 0
        slot.rows = {}
        slot.invs_ready = -1
        self.reads_waiting.extend([slot] * slot.reads_left)

    # model unit

    def model_unit(self, cycle):
        job = self.model_current
        if job is not None and cycle >= self.model_busy_until:
            self.model_current = None
            if job.lanes_left == 1:
                if job.kind == "lin":
                    self.row_jobs.append(Job("row", job.slot, 0, self.lanes, cycle))
                else:
                    job.slot.rows[job.update] = cycle
        if self.model_current is not None:
            return
        for queue in (self.row_jobs, self.lin_jobs):
            if queue and queue[0].release <= cycle:
                job = queue.popleft()
                if job.lanes_left > 1:
                    queue.appendleft(Job(job.kind, job.slot, job.update, job.lanes_left - 1, job.release))
                self.model_current = job
                self.model_busy_until = cycle + (LIN_CYCLES if job.kind == "lin" else ROW_CYCLES)
                return

    # issue

    def block_ready(self, slot, cycle):
        if slot.state != "running" or cycle < slot.ready:
            return "start"
        block = self.blocks[slot.block]
        if slot.last_issue >= 0 and cycle < slot.last_issue + block.gap:
            return "gap"
        if block.wait == "row":
            update = int(block.name.rstrip("0123456789") and block.name[len(block.name.rstrip("0123456789")):])
            if update not in slot.rows or cycle < slot.rows[update]:
                return "row"
        if block.wait == "r" and cycle < slot.r_ready:
            return "r"
        if block.wait == "invs" and (slot.invs_ready < 0 or cycle < slot.invs_ready):
            return "invs"
        return None

    def issue(self, cycle):
        for slot in self.slots:
            if slot.state == "starting" and slot.reads_left == 0 and cycle >= slot.ready:
                slot.state = "running"

        current = self.current
        if current is None:
            waiting = {}
            candidates = []
            for slot in self.slots:
                reason = self.block_ready(slot, cycle)
                if reason is None:
                    candidates.append(slot)
                elif slot.state != "free":
                    waiting[reason] = waiting.get(reason, 0) + 1
            if not candidates:
                if self.first_issue is not None and self.retired < self.total:
                    key = "+".join(sorted(waiting)) or "no channel"
                    self.stall_reasons[key] = self.stall_reasons.get(key, 0) + 1
                return
            current = min(candidates, key=lambda slot: slot.started)
            self.current = current

        slot = current
        block = self.blocks[slot.block]
        op = block.ops[slot.op]
        if op.bank_read and (cycle - RD_LEAD) in self.bank_writes:
            self.bubbles += 1
            return

        if self.first_issue is None:
            self.first_issue = cycle
        self.issued += 1
        slot.last_issue = cycle
        if op.wbank in (prog.BW_WRITE, prog.BW_WRITE_ZERO_HI):
            slot.last_bank_write = cycle + BANK_WRITE_DELAY
            self.bank_writes.add(cycle + BANK_WRITE_DELAY)
        if op.ws:
            slot.invs_ready = cycle + WB_DELAY + RECIP_LATENCY
        if op.lin and op.wa == prog.W_X + prog.AMP:
            self.lin_jobs.append(Job("lin", slot, None, self.lanes, cycle + WB_DELAY + 1))

        slot.op += 1
        if slot.op < len(block.ops):
            return
        self.current = None
        if block.row_done:
            update = int(block.name.rstrip("0123456789") and block.name[len(block.name.rstrip("0123456789")):])
            if update + 1 < 6:
                self.row_jobs.append(Job("row", slot, update + 1, self.lanes, cycle + 1))
        slot.op = 0
        slot.block += 1
        if slot.block == len(self.blocks):
            slot.state = "retiring"
            self.result_queue.append((slot, cycle + WB_DELAY + 1 + RESULT_SETUP))

    # results

    def result_port(self, cycle):
        if cycle < self.result_busy_until or not self.result_queue:
            return
        slot, earliest = self.result_queue[0]
        if cycle < earliest:
            return
        self.result_queue.popleft()
        beats = 2 * len(slot.channels)
        self.result_busy_until = cycle + beats
        self.last_beat = cycle + beats - 1
        self.beats += beats
        self.retired += len(slot.channels)
        slot.freed_at = cycle + beats
        self.releasing.append(slot)

    def release(self, cycle):
        for slot in list(self.releasing):
            if cycle >= slot.freed_at:
                for channel in slot.channels:
                    self.in_flight.discard(channel)
                slot.state = "free"
                self.releasing.remove(slot)

    def run(self, limit=200000):
        cycle = 0
        while self.retired < self.total and cycle < limit:
            self.release(cycle)
            self.model_unit(cycle)
            self.start(cycle)
            self.buffer_port(cycle)
            self.intake(cycle)
            self.issue(cycle)
            self.result_port(cycle)
            cycle += 1
        if self.retired < self.total:
            raise RuntimeError(f"schedule did not finish in {limit} cycles")
        return self.report()

    def report(self):
        window = self.last_beat - self.first_accept + 1
        return {
            "channels": self.total,
            "window": window,
            "first_issue": self.first_issue - self.first_accept,
            "issued": self.issued,
            "utilization": self.issued / window,
            "bubbles": self.bubbles,
            "stalls": dict(sorted(self.stall_reasons.items(), key=lambda item: -item[1])),
        }


def window(channels=None, lanes=LANES):
    if channels is None:
        channels = list(range(128))
    return Schedule(channels, lanes).run()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--channels", type=int, default=128)
    args = parser.parse_args()
    result = window(list(range(args.channels)))
    print(f"channels {result['channels']}")
    print(f"dump_to_result_cycles {result['window']} (limit {WINDOW_LIMIT})")
    print(f"first issue {result['first_issue']} cycles after the first record")
    print(f"lane operations {result['issued']}, utilization {100 * result['utilization']:.1f} %")
    print(f"bank conflict bubbles {result['bubbles']}")
    for reason, cycles in result["stalls"].items():
        print(f"idle cycles waiting on {reason}: {cycles}")


if __name__ == "__main__":
    main()
