#!/usr/bin/env python3
# USR testbench case generator

import argparse
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import usr_model as model  # noqa: E402

# Record kinds
BEAT = 0x01
SETUP = 0x02
FRAME = 0x03
FRAME_DATA = 0x04
COUNTER = 0x05
ACTION = 0x06
PHASE = 0x07
END = 0xFF

# Actions
IDLE = 1
TREADY = 2
STALL_START = 3
STALL_STOP = 4
DRAIN = 5
EXIT_BOUND = 6
CORE_RESET = 7
RING_RESET = 8
RING_TRAFFIC = 9
RING_CHECKS = 10
RING_CORE_SWEEP = 11

# Stall window flags
STALL_MUST_BE_ZERO = 1
STALL_LINK = 2

# Ready patterns
READY_HIGH = 0
READY_RANDOM = 1
READY_BURSTS = 2

# Codeword sizes of the upstream LDPC codes (information bytes)
SHORT_CW = 105
MEDIUM_CW = 630
LONG_CW = 1800

MAX_RECORDS = 32768


# A record is one 320-bit word: kind in bits 319:312, fields in 311:256 and
# data in 255:0, with byte i in bits 8i+7:8i as on the link.
def record(kind, fields=0, data=b""):
    value = kind << 312 | fields << 256 | int.from_bytes(data[:32], "little")
    return format(value, "080x")


def frame_records(flow, data, bad, fcs_error, phase, still_open):
    """An expected frame; one left open at the end may arrive in part or not at all."""
    fields = (flow | len(data) << 10 | int(bad) << 26 | int(fcs_error) << 27
              | phase << 28 | int(still_open) << 32)
    lines = [record(FRAME, fields, data[:32])]
    for offset in range(32, len(data), 32):
        lines.append(record(FRAME_DATA, 0, data[offset:offset + 32]))
    return lines


def segment_header(pfv, pointer, seq, cluster=0, request=0):
    header = bytes([
        pfv << 7 | (pointer >> 8) & 0x3F,
        pointer & 0xFF,
        seq >> 5,
        (seq & 0x1F) << 3 | cluster,
        (request >> 8) & 0x3F,
        request & 0xFF,
    ])
    return header + model.hcs(header)


def ethernet_pdu(rng, length, fcs_ok=True):
    if length < 4:
        return bytes(rng.randrange(256) for _ in range(length))
    body = bytes(rng.randrange(256) for _ in range(length - 4))
    fcs = model.crc32(body)
    if not fcs_ok:
        fcs ^= 1 << rng.randrange(32)
    return body + fcs.to_bytes(4, "little")


def x25_register(data):
    """The X.25 register run from zero, without preset or complement."""
    state = 0
    for byte in data:
        state ^= byte
        for _ in range(8):
            state = (state >> 1) ^ 0x8408 if state & 1 else state >> 1
    return state


def hcs_flips(trailing):
    """HCS masks, one for each register bit k, that change exactly bit k of
    the register run over a header and then trailing zero bytes."""
    pairs = [(x25_register((1 << bit).to_bytes(2, "little") + bytes(trailing)), 1 << bit) for bit in range(16)]

    # Reduce the map from mask to register change to the identity
    for bit in range(16):
        row = next(index for index in range(bit, 16) if pairs[index][0] >> bit & 1)
        pairs[bit], pairs[row] = pairs[row], pairs[bit]
        for index in range(16):
            if index != bit and pairs[index][0] >> bit & 1:
                pairs[index] = (pairs[index][0] ^ pairs[bit][0], pairs[index][1] ^ pairs[bit][1])
    assert [change for change, _ in pairs] == [1 << bit for bit in range(16)]
    return [mask for _, mask in pairs]


def pdu_fcs_failed(pdu):
    return len(pdu) < 4 or zlib.crc32(pdu[:-4]) != int.from_bytes(pdu[-4:], "little")


def mac_frame(rng, total, fc_type=0, ehdr=0, fcs_ok=True, fault=None, hcs_flip=0):
    """Build one MAC frame of total bytes; fault is None, 'hcs', 'len' or 'ehdr',
    and hcs_flip is XORed into the HCS."""
    hlen = 6 + ehdr
    assert total >= hlen
    fc_parm = rng.randrange(32) if fc_type else 0
    fc = fc_type << 6 | fc_parm << 1 | (1 if ehdr else 0)
    parm = ehdr if ehdr else rng.randrange(256)
    length = total - 6
    if fault == "len":
        length = rng.randrange(ehdr)
    header = bytes([fc, parm, length >> 8, length & 0xFF])
    header += bytes(rng.randrange(256) for _ in range(ehdr))
    hcs = model.crc16(header)
    if fault == "hcs":
        hcs ^= 1 << rng.randrange(16)
    hcs ^= hcs_flip
    header += hcs.to_bytes(2, "little")
    if fc_type == 0:
        body = ethernet_pdu(rng, total - hlen, fcs_ok)
    else:
        body = bytes(rng.randrange(256) for _ in range(total - hlen))
    return header + body


class FlowStream:
    """A flow's transmitted byte stream: MAC frames back to back."""

    def __init__(self, flow, rng, source):
        self.flow = flow
        self.rng = rng
        self.source = source
        self.seq = rng.randrange(8192)
        self.data = bytearray()
        self.starts = []
        self.cursor = 0

    def push(self, frame):
        self.starts.append(len(self.data))
        self.data += frame

    def take(self, count):
        while len(self.data) < self.cursor + count:
            self.push(self.source(self.rng))
        chunk = bytes(self.data[self.cursor:self.cursor + count])
        pointer = None
        for start in self.starts:
            if self.cursor <= start < self.cursor + count:
                pointer = start - self.cursor
                break
        self.cursor += count
        return chunk, pointer

    def pending(self):
        return len(self.data) - self.cursor


def split(total, size):
    sizes = [size] * (total // size)
    if total % size:
        sizes.append(total % size)
    return sizes


def imix_frame(rng):
    total = rng.choice([64, 64, 64, 70, 128, 256, 594, 1024, 1300, 1518, 1522])
    total += rng.randrange(-20, 20)
    ehdr = rng.choice([0, 0, 0, 4, 5, 10, 26])
    fc_type = 3 if rng.random() < 0.05 else 0
    return mac_frame(rng, max(total, 38), fc_type, ehdr)


class Run:
    def __init__(self, name, seed, description):
        self.name = name
        self.description = description
        self.rng = random.Random(seed)
        self.records = []
        self.model = model.Model()
        self.streams = {}
        self.channels = set()
        self.phase = 0
        self.directed = [{}]
        self.directed_counts = [{}]
        self.directed_frames = 0
        self.phase_beats = 0

    def stream(self, flow, source=imix_frame):
        if flow not in self.streams:
            self.streams[flow] = FlowStream(flow, self.rng, source)
        return self.streams[flow]

    # Grant of one flow, payload taken from its stream
    def grant(self, flow, payload, cw_sizes=None, fails=(), hcs_bad=False, hcs_flip=0,
              short_first=False, seq_skip=0, pointer_shift=0, sid=None,
              chan=None, pfv_override=None, foreign=False, source=imix_frame):
        rng = self.rng
        if foreign:
            stream = FlowStream(flow, rng, source)
        else:
            stream = self.stream(flow, source)
        chunk, pointer = stream.take(payload)
        seq = (stream.seq + seq_skip) % 8192
        stream.seq = (seq + 1) % 8192
        pfv = pointer is not None
        if pfv_override is not None:
            pfv = pfv_override
        if pointer is None:
            pointer = rng.randrange(1 << 14)
        pointer = (pointer + pointer_shift) & 0x3FFF
        header = bytearray(segment_header(1 if pfv else 0, pointer, seq,
                                          rng.randrange(8), rng.randrange(1 << 14)))
        if hcs_bad:
            header[rng.randrange(8)] ^= 1 << rng.randrange(8)
        header[6:8] = (int.from_bytes(header[6:8], "little") ^ hcs_flip).to_bytes(2, "little")
        data = bytes(header) + chunk
        if cw_sizes is None:
            cw_sizes = split(len(data), LONG_CW)
        assert sum(cw_sizes) == len(data), (cw_sizes, len(data))
        if short_first:
            assert cw_sizes[0] < 8
        if chan is None:
            chan = rng.randrange(model.CHANNELS)
        if sid is None:
            sid = flow + 100
        self.channels.add(chan)
        codewords = []
        offset = 0
        for index, size in enumerate(cw_sizes):
            cw_data = bytearray(data[offset:offset + size])
            offset += size
            passed = index not in fails
            if not passed:
                for _ in range(3):
                    cw_data[rng.randrange(size)] ^= 1 << rng.randrange(8)
            codewords.append(model.Codeword(bytes(cw_data), passed))
        grant = model.Grant(flow, sid, chan, codewords)
        self.last_grant = grant
        self._beats(grant)
        self.model.apply(grant)
        return grant

    def _beats(self, grant):
        rng = self.rng
        for cw_index, codeword in enumerate(grant.codewords):
            count = (len(codeword.data) + 31) // 32
            for beat in range(count):
                data = codeword.data[32 * beat:32 * beat + 32]
                data += bytes(rng.randrange(256) for _ in range(32 - len(data)))
                sog = cw_index == 0 and beat == 0
                eocw = beat == count - 1
                eog = eocw and cw_index == len(grant.codewords) - 1
                if eocw:
                    valid = len(codeword.data) - 32 * beat
                    passed = codeword.passed
                else:
                    valid = rng.randrange(64)
                    passed = rng.randrange(2)
                    eog = rng.randrange(2) == 1
                if sog:
                    chan, sid, flow = grant.chan, grant.sid, grant.flow
                else:
                    chan, sid, flow = rng.randrange(64), rng.randrange(1 << 14), rng.randrange(1024)
                fields = (int(sog) | int(eocw) << 1 | int(eog) << 2 | valid << 3
                          | int(passed) << 9 | chan << 10 | sid << 16 | flow << 30)
                self.records.append(record(BEAT, fields, data))
                self.phase_beats += 1

    # Grant whose outcome is written by hand, not taken from the model
    def directed_grant(self, flow, sid, chan, codewords):
        assert flow not in self.model.contexts, flow
        grant = model.Grant(flow, sid, chan, [model.Codeword(data, passed) for data, passed in codewords])
        self.channels.add(chan)
        for codeword in grant.codewords:
            if chan < model.CHANNELS:
                self.count((model.CW_PASS if codeword.passed else model.CW_FAIL) + chan)
        self.last_grant = grant
        self._beats(grant)
        return grant

    def next_bank(self):
        """Staging bank of the next beat. Every beat takes the next staging
        entry from the core reset on, and the entry's low bit selects the bank,
        so this holds while no beat of the phase is lost to a reset."""
        return self.phase_beats % 2

    def count(self, address, events=1):
        counts = self.directed_counts[self.phase]
        counts[address] = counts.get(address, 0) + events

    def expect(self, flow, data, bad=False):
        """Expect one frame of a directed flow, with the FCS verdict of a packet PDU."""
        ehdr = data[1] if data[0] & 1 else 0
        fcs_error = not bad and data[0] >> 6 == 0 and pdu_fcs_failed(data[6 + ehdr:])
        self.directed[self.phase].setdefault(flow, []).append(model.Frame(bytes(data), bad, fcs_error))
        self.directed_frames += 1
        self.count(model.FRAMES_OUT)
        if bad:
            self.count(model.FRAMES_BAD)
        if fcs_error:
            self.count(model.FCS_ERRORS)

    def frame_total(self):
        return self.model.frame_count + self.directed_frames

    def setup(self, flow, sid):
        self.records.append(record(SETUP, flow | sid << 10))
        self.model.apply(model.Setup(flow, sid))

    def action(self, code, argument=0, name=""):
        self.records.append(record(ACTION, code | argument << 8, name.encode()))

    def idle(self, cycles):
        self.action(IDLE, cycles)

    def ready(self, mode, high=0, low=0):
        self.action(TREADY, mode | high << 8 | low << 16)

    def drain(self):
        self.action(DRAIN, self.frame_total())

    def exit_bound(self, margin):
        """Bound the exit of the frames so far: the margin plus one cycle per
        beat of the last codeword, which is staged whole before it is read."""
        last = self.last_grant.codewords[-1]
        cycles = margin + (len(last.data) + 31) // 32
        self.action(EXIT_BOUND, cycles | self.frame_total() << 16)

    def core_reset(self):
        """Reset the core; the beats recorded until the next phase are the
        traffic that the reset cuts short."""
        self.action(CORE_RESET)

    def new_phase(self):
        self.phase += 1
        self.records.append(record(PHASE, self.phase))
        self.model.apply(model.CoreReset())
        self.streams = {}
        self.directed.append({})
        self.directed_counts.append({})
        self.directed_frames = 0
        self.phase_beats = 0

    def write(self, directory):
        lines = list(self.records)
        open_by_phase = self.model.phase_open + [self.model.open_frames()]
        for phase, (frames, _) in enumerate(self.model.phases):
            assert not set(frames) & set(self.directed[phase]), (self.name, phase)
            frames = {**frames, **self.directed[phase]}
            still_open = dict(open_by_phase[phase])
            for flow in sorted(frames):
                for frame in frames[flow]:
                    lines += frame_records(flow, frame.data, frame.bad, frame.fcs_error, phase, False)
                if flow in still_open:
                    lines += frame_records(flow, still_open.pop(flow), False, False, phase, True)
            for flow in sorted(still_open):
                lines += frame_records(flow, still_open[flow], False, False, phase, True)
        counters = dict(self.model.phases[-1][1])
        for address, events in self.directed_counts[-1].items():
            counters[address] += events
        values = model.register_values(counters)
        addresses = [model.ID, model.STATUS] + model.EVENT_COUNTERS
        unused = [c for c in range(model.CHANNELS) if c not in self.channels][:1]
        for chan in sorted(self.channels | set(unused)):
            if chan < model.CHANNELS:
                addresses += [model.CW_PASS + chan, model.CW_FAIL + chan]
        for address in addresses:
            base, final = values[address]
            value = base | final << 32
            lines.append(record(COUNTER, address | self.phase << 8, value.to_bytes(8, "little")))
        lines.append(record(END))
        assert len(lines) < MAX_RECORDS, (self.name, len(lines))
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// Generated by tests/gen_cases.py: %s\n" % self.description)
            out.write("\n".join(lines) + "\n")
        frames = sum(len(f) for phase in self.model.phases for f in phase[0].values())
        frames += sum(len(f) for phase in self.directed for f in phase.values())
        beats = sum(1 for line in self.records if line.startswith("01"))
        names = ("good", "hcs", "erased", "gap", "sid", "ptr", "mac", "out", "bad", "fcs")
        events = " ".join("%s=%d" % (label, counters[address])
                          for label, address in zip(names, model.EVENT_COUNTERS))
        print("gen_cases: %-13s %5d beats %5d frames %5d records  %s"
              % (self.name, beats, frames, len(lines), events))


# Frame sources
def sized_frames(sizes, fc_type=0, ehdr=0):
    state = {"index": 0}

    def source(rng):
        total = sizes[state["index"] % len(sizes)]
        state["index"] += 1
        return mac_frame(rng, total, fc_type if total >= 24 else 3, ehdr if total >= 6 + ehdr + 18 else 0)
    return source


def header_only_pairs():
    state = {"index": 0}

    def source(rng):
        state["index"] += 1
        if state["index"] % 2:
            return mac_frame(rng, 32, 3, 26)
        return mac_frame(rng, 56, 0, 0)
    return source


def random_frames(low, high, short_share=0.0):
    def source(rng):
        if rng.random() < short_share:
            total = rng.randrange(6, 32)
            return mac_frame(rng, total, 3 if total < 24 else rng.choice([0, 3]), 0)
        total = rng.randrange(low, high + 1)
        ehdr = rng.choice([0, 0, 2, 7, 26]) if total > 60 else 0
        return mac_frame(rng, total, rng.choice([0, 0, 0, 3]), ehdr)
    return source


def cw_plan(rng, total):
    """Codewords of a realistic grant: long, medium or short, last one shortened."""
    size = rng.choice([LONG_CW, LONG_CW, MEDIUM_CW, SHORT_CW])
    sizes = split(total, size)
    if sizes[-1] < 8 and len(sizes) > 1:
        sizes[-2] += sizes[-1]
        sizes.pop()
    return sizes


def cut_header(run, flow, cut, ehdr, fc_type=3, fault=None, body=None, hcs_flip=0, **options):
    """Grant that ends the open frame and stops cut bytes into the next header."""
    rng = run.rng
    stream = run.stream(flow)
    hlen = 6 + ehdr
    if body is None:
        body = rng.randrange(18, 40) if fc_type == 0 else rng.randrange(0, 40)
    stream.push(mac_frame(rng, hlen + body, fc_type, ehdr, fault=fault, hcs_flip=hcs_flip))
    payload = stream.starts[-1] + cut - stream.cursor
    return run.grant(flow, payload, [payload + 8], **options)


def other_grants(run, flows, beats, source):
    for flow in flows:
        run.grant(flow, 32 * beats - 8, [32 * beats], source=source)


def docsis_hcs(data):
    """HCS as DOCSIS sends it: the CRC-CCITT of ITU-T X.25, bits taken least
    significant first, ones' complement, low-order byte first."""
    state = 0xFFFF
    for byte in data:
        state ^= byte
        for _ in range(8):
            state = (state >> 1) ^ 0x8408 if state & 1 else state >> 1
    return (state ^ 0xFFFF).to_bytes(2, "little")


# Check the HCS against the X.25 check value and two DOCSIS headers
assert docsis_hcs(b"123456789") == bytes.fromhex("6e90")
assert docsis_hcs(bytes.fromhex("800000000000")) == bytes.fromhex("2df2")
assert docsis_hcs(bytes.fromhex("00000040")) == bytes.fromhex("dabe")


def docsis_packet(rng, mac_parm, length, ehdr=b""):
    fc = 0x01 if ehdr else 0x00
    header = bytes([fc, mac_parm, length >> 8, length & 0xFF]) + ehdr
    body = bytes(rng.randrange(256) for _ in range(length - len(ehdr) - 4))
    body += zlib.crc32(body).to_bytes(4, "little")
    return header + docsis_hcs(header) + body


def docsis_hcs_grants(run):
    """Segment and MAC headers that carry the DOCSIS HCS, built apart from the
    model, so that the expected frames and counters are written here."""
    rng = run.rng
    sid, chan = 111, 3

    # Three packets, then one more in the next segment
    frames = [docsis_packet(rng, 0, length) for length in (0x40, 0x2A, 0x1A, 0x40)]
    assert frames[0][:6] == bytes.fromhex("00000040dabe")
    first = bytes.fromhex("8000000000002df2") + b"".join(frames[:3])
    header = bytes.fromhex("800000080000")
    second = header + docsis_hcs(header) + frames[3]
    run.directed_grant(11, sid, chan, [(first, True)])
    run.directed_grant(11, sid, chan, [(second, True)])

    # Cut a header with an extended header at the segment end, so that its
    # HCS is carried in the context
    ehdr = bytes([0x03, 0x12, 0x34, 0x56])
    frames += [docsis_packet(rng, len(ehdr), 0x30, ehdr), docsis_packet(rng, 0, 0x38)]
    pointer = len(frames[4]) - 5
    header = bytes.fromhex("800000000000")
    third = header + docsis_hcs(header) + frames[4][:5]
    header = bytes([0x80, pointer, 0x00, 0x08, 0x00, 0x00])
    fourth = header + docsis_hcs(header) + frames[4][5:] + frames[5]
    run.directed_grant(12, sid + 1, chan, [(third, True)])
    run.directed_grant(12, sid + 1, chan, [(fourth, True)])

    for flow, flow_frames in ((11, frames[:4]), (12, frames[4:])):
        for frame in flow_frames:
            run.expect(flow, frame)
    run.count(model.SEG_GOOD, 4)


def directed_segment(rng, flow_state, pfv, pointer, payload):
    header = segment_header(pfv, pointer, flow_state["seq"], rng.randrange(8), rng.randrange(1 << 14))
    flow_state["seq"] = (flow_state["seq"] + 1) % 8192
    return header + payload


def headers_cut_by_failed_codeword(run):
    """MAC headers cut by a failed codeword, which are dropped without a frame
    start: only the frames before the cut and the next segment's leave."""
    rng = run.rng
    sid, chan = 5, 3
    cases = [(41, 30, cut, 0) for cut in range(1, 6)] + [(41, 30, 20, 17)]
    cases += [(42, first, cut, 0) for first in range(18, 30) for cut in (1, 3, 5)]
    cases += [(42, first, cut, 17) for first in (18, 22, 26) for cut in (7, 12, 20)]
    states = {}
    for flow, first, cut, ehdr in cases:
        state = states.setdefault(flow, {"seq": 0})
        whole = mac_frame(rng, first, 0, 0)
        cut_frame = mac_frame(rng, 40, 0, ehdr)
        assert cut < 6 + ehdr
        failed = bytearray(cut_frame[cut:cut + 20])
        failed[rng.randrange(len(failed))] ^= 1 << rng.randrange(8)
        data = directed_segment(rng, state, 1, 0, whole + cut_frame[:cut])
        run.directed_grant(flow, sid, chan, [(data, True), (bytes(failed), False)])
        run.expect(flow, whole)
        next_frame = mac_frame(rng, 50, 0, 0)
        run.directed_grant(flow, sid, chan, [(directed_segment(rng, state, 1, 0, next_frame), True)])
        run.expect(flow, next_frame)
        run.count(model.SEG_GOOD, 2)

    # A header that a segment end cut has already started, so a failed codeword
    # in the next segment ends its frame as bad
    state = {"seq": 0}
    for cut, more in ((3, 2), (1, 4), (4, 1), (2, 12)):
        ehdr = 10 if more == 12 else 0
        whole = mac_frame(rng, 30, 0, 0)
        cut_frame = mac_frame(rng, 40, 0, ehdr)
        run.directed_grant(43, sid, chan, [(directed_segment(rng, state, 1, 0, whole + cut_frame[:cut]), True)])
        failed = bytes(cut_frame[cut + more:cut + more + 20])
        run.directed_grant(43, sid, chan, [(directed_segment(rng, state, 0, 0, cut_frame[cut:cut + more]), True),
                                           (failed, False)])
        run.expect(43, whole)
        run.expect(43, cut_frame[:cut + more], bad=True)
        next_frame = mac_frame(rng, 50, 0, 0)
        run.directed_grant(43, sid, chan, [(directed_segment(rng, state, 1, 0, next_frame), True)])
        run.expect(43, next_frame)
        run.count(model.SEG_GOOD, 3)


def segment_hcs_bits(run, flow, filler):
    """Segment headers whose HCS changes one bit of the check register, each
    bit read from both staging banks, in a grant that finds a frame open."""
    rng = run.rng
    stream = run.stream(flow)
    for flip in hcs_flips(0):
        for bank in (0, 1):
            # Open a frame at the pointer field
            stream.push(mac_frame(rng, rng.randrange(64, 100), 0, 0))
            payload = stream.starts[-1] + rng.randrange(7, 40) - stream.cursor
            run.grant(flow, payload, [payload + 8])

            # Read the bad header from the chosen bank
            if run.next_bank() != bank:
                run.grant(filler, 24, [32], source=random_frames(32, 64))
            run.grant(flow, 24, [32], hcs_flip=flip)


def mac_hcs_bits(run, flow, cut_flows):
    """MAC headers whose HCS changes one bit of the check register, for every
    header length and bit, whole in a segment or cut by its end."""
    rng = run.rng
    source = random_frames(32, 64)
    stream = run.stream(flow, source)

    # Change one bit of the register over the header padded to 32 bytes, as
    # the walker checks it, then one bit of the register over the header alone
    cases = [(ehdr, flip) for ehdr in range(model.MAX_EHDR + 1) for flip in hcs_flips(26 - ehdr)]
    cases += [(rng.randrange(model.MAX_EHDR + 1), flip) for flip in hcs_flips(0)]
    for ehdr, flip in cases:
        hlen = 6 + ehdr
        stream.push(mac_frame(rng, rng.randrange(6, 30), 3, 0))
        stream.push(mac_frame(rng, hlen + rng.randrange(4, 12), 0, ehdr, hcs_flip=flip))
        payload = stream.starts[-1] + hlen + rng.randrange(0, 4) - stream.cursor
        run.grant(flow, payload, [payload + 8])
    run.grant(flow, stream.pending() + 40, None)

    # Complete the header in the next segment, with the HCS there, while the
    # other flow's cut header waits in its context
    cases = [(ehdr, flip) for ehdr in (0, 4, model.MAX_EHDR) for flip in hcs_flips(26 - ehdr)]
    for index in range(0, len(cases), len(cut_flows)):
        for cut_flow, (ehdr, flip) in zip(cut_flows, cases[index:index + len(cut_flows)]):
            run.stream(cut_flow, source)
            cut_header(run, cut_flow, rng.randrange(1, 5 + ehdr), ehdr, fc_type=0, hcs_flip=flip)
        for cut_flow in cut_flows:
            run.grant(cut_flow, run.stream(cut_flow).pending() + rng.randrange(20, 60), None)


# Runs
def run_workload(directory):
    run = Run("workload", 11, "sustained workload, frames of 32 bytes and more")
    rng = run.rng
    flows = rng.sample(range(1024), 40)
    run.ready(READY_HIGH)

    # Queue long frames, with LEN bits 11 to 14 set
    for flow, total, ehdr in ((flows[0], 2100, 0), (flows[1], 4200, 4), (flows[2], 8300, 10),
                              (flows[3], 6 + 16384 + 4, 4), (flows[4], 6 + 16384 + 26, 26)):
        run.stream(flow, random_frames(32, 1530)).push(mac_frame(rng, total, 0, ehdr))
    run.action(STALL_START, 0, "stall_cycles_workload")
    beats = 0
    while beats < 6000:
        flow = rng.choice(flows)
        codewords = rng.choice([1, 1, 2, 2, 3])
        size = rng.choice([LONG_CW, MEDIUM_CW, MEDIUM_CW, SHORT_CW])
        total = size * (codewords - 1) + rng.randrange(40, size + 1)
        grant = run.grant(flow, total - 8, split(total, size), source=random_frames(32, 1530))
        beats += sum((len(c.data) + 31) // 32 for c in grant.codewords)

    # Finish the long frames
    for flow in flows[:5]:
        stream = run.stream(flow)
        while stream.pending() > 0:
            total = min(stream.pending(), 3 * LONG_CW - 8) + 8
            run.grant(flow, total - 8, split(total, LONG_CW))
    run.action(STALL_STOP, STALL_MUST_BE_ZERO | STALL_LINK, "stall_cycles_workload")

    # Measure one-beat grants whose consecutive grants share a context bank:
    # flows 0, 4, ..., 252 in turn, all in one bank, then 64 random flows in
    # turn, where about one grant in four follows one of its bank
    source = random_frames(32, 200)
    sweep = list(range(0, 256, 4))
    shuffled = rng.sample(range(1024), 64)
    for name, turn in (("stall_cycles_bank_sweep", sweep), ("stall_cycles_bank_random", shuffled)):
        run.action(STALL_START, 0, name)
        for count in range(4000):
            payload = rng.randrange(1, 25)
            run.grant(turn[count % len(turn)], payload, [payload + 8], source=source)
        run.action(STALL_STOP, STALL_LINK, name)
    faulty_segments(run)
    run.write(directory)


def faulty_segments(run):
    """Measure the rate of one-codeword grants that all fail one way: erased,
    with a header HCS error, or with a sequence gap, at 1, 2, 4 and 10 beats,
    and with a pointer mismatch at 2, 4 and 10 beats. Flows 0 to 63 are taken
    in turn as (k mod 4) * 257 + 4 * (k div 4), so that flow index bits 1:0
    and 9:8 change at every grant. Before each window of the first three kinds
    every flow gets one one-beat grant with a correct header and PFV clear,
    which sets its expected sequence number, so that it hunts. Grants of the
    window's kind then fill the link's 128 credits before the window opens,
    so that the window reads the steady rate. No grant of these windows opens
    a frame.

    The pointer mismatch windows are shorter (24, 16 and 12 grants) to keep
    the run within MAX_RECORDS, because each of their grants carries a frame.
    Their lead-ins hold 128 beats, and the first one begins with one start
    of every flow."""
    rng = run.rng
    flows = [(k % 4) * 257 + 4 * (k // 4) for k in range(64)]
    source = random_frames(32, 200)
    kinds = {
        "erased": lambda: {"fails": {0}},
        "hcs": lambda: {"hcs_flip": 1 << rng.randrange(16)},
        "gap": lambda: {"seq_skip": rng.randrange(2, 102)},
    }
    for kind, options in kinds.items():
        for beats in (1, 2, 4, 10):
            for flow in flows:
                payload = rng.randrange(17, 25)
                run.grant(flow, payload, [payload + 8], pfv_override=False, source=source)
            name = "stall_cycles_%s_%d" % (kind, beats)
            lead = (160 + beats - 1) // beats
            for count in range(lead + 64):
                if count == lead:
                    run.action(STALL_START, 0, name)
                size = 32 * beats - rng.randrange(8)
                run.grant(flows[count % len(flows)], size - 8, [size], pfv_override=False,
                          source=source, **options())
            run.action(STALL_STOP, STALL_LINK, name)

    # Measure pointer mismatches behind one start of every flow at its pointer field
    for beats, window in ((2, 24), (4, 16), (10, 12)):
        name = "stall_cycles_ptr_%d" % beats
        lead = (128 + beats - 1) // beats
        if beats == 2:
            lead += len(flows)
        for count in range(lead + window):
            if count == lead:
                run.action(STALL_START, 0, name)
            pointer_grant(run, flows[count % len(flows)], 32 * beats - rng.randrange(8))
        run.action(STALL_STOP, STALL_LINK, name)


def pointer_grant(run, flow, size):
    """One-codeword grant whose payload holds 1 to 24 filler bytes and then one
    packet frame that ends on the payload's last byte, so that the flow then
    expects its next header at byte 0."""
    rng = run.rng
    pointer = rng.randrange(1, 25)
    stream = run.stream(flow)

    # Drop the bytes that earlier grants left unsent
    stream.cursor = len(stream.data)
    stream.data += bytes(rng.randrange(256) for _ in range(pointer))
    stream.push(mac_frame(rng, size - 8 - pointer))
    return run.grant(flow, size - 8, [size])


def run_erasure(directory):
    run = Run("erasure", 12, "failed codewords and resumption at the next pointer field")
    rng = run.rng
    flows = [3, 64, 129, 514, 771]
    run.ready(READY_HIGH)
    source = random_frames(32, 400)
    for step in range(130):
        flow = rng.choice(flows)
        total = rng.randrange(300, 1000)
        sizes = split(total, rng.choice([SHORT_CW, 210, MEDIUM_CW]))
        count = len(sizes)
        kind = rng.random()
        fails = ()
        if kind < 0.12:
            fails = {0}
        elif kind < 0.24 and count > 2:
            fails = {rng.randrange(1, count - 1)}
        elif kind < 0.32 and count > 3:
            first = rng.randrange(1, count - 1)
            fails = set(range(first, min(count, first + rng.randrange(2, 4))))
        elif kind < 0.38 and count > 1:
            fails = {count - 1}
        elif kind < 0.42:
            fails = set(range(count))
        run.grant(flow, total - 8, sizes, fails=fails, source=source)

    # Erase several grants of one flow in a row, then resume
    for _ in range(3):
        run.grant(200, 500, [SHORT_CW] * 4 + [88], fails={0}, source=source)
    for _ in range(3):
        run.grant(200, rng.randrange(200, 600), None, source=source)
    headers_cut_by_failed_codeword(run)
    run.write(directory)


def run_errors(directory):
    run = Run("errors", 13, "header failures, sequence gaps, short frames and frame boundaries")
    rng = run.rng
    run.ready(READY_HIGH)
    source = random_frames(32, 300, short_share=0.3)
    flows = [7, 8, 9, 10, 300]
    for step in range(130):
        flow = rng.choice(flows)
        total = rng.randrange(120, 800)
        sizes = split(total, rng.choice([SHORT_CW, MEDIUM_CW]))
        kind = rng.random()
        options = {}
        if kind < 0.08:
            options["hcs_bad"] = True
        elif kind < 0.14:
            options["seq_skip"] = rng.randrange(1, 8191)
        elif kind < 0.18:
            options["chan"] = rng.randrange(48, 64)
        run.grant(flow, total - 8, sizes, source=source, **options)

    # Short first beat: fewer than 8 header bytes
    run.grant(7, 300, [5, 303], source=source)
    run.grant(7, 300, None, source=source)

    # MAC header failures wholly inside a segment
    faults = (("hcs", 0), ("hcs", 6), ("len", 12), ("len", 26), ("ehdr", 40))
    for index, (fault, ehdr) in enumerate(faults):
        flow = 400 + index
        stream = run.stream(flow)
        stream.push(mac_frame(rng, 100, 0, 4))
        stream.push(mac_frame(rng, 120, 0, ehdr, fault=fault))
        stream.push(mac_frame(rng, 90, 0, 0))
        stream.push(mac_frame(rng, 40, 0, 0))
        run.grant(flow, 320, None)
        run.grant(flow, 200, None)

    # A pointer field past the end of the open frame
    stream = run.stream(410)
    stream.push(mac_frame(rng, 500, 0, 0))
    stream.push(mac_frame(rng, 80, 0, 0))
    stream.push(mac_frame(rng, 60, 0, 0))
    run.grant(410, 400, None)
    run.grant(410, 300, None, pointer_shift=80)
    run.grant(410, 300, None)

    # Frames of 32 bytes placed at byte 0, and sizes around one beat
    boundary = sized_frames([32, 40, 32, 32, 64, 31, 33, 32, 6, 32, 96, 24])
    for payload in (32, 40, 64, 64):
        run.grant(411, payload, None, source=boundary)
    for _ in range(30):
        run.grant(411, rng.choice([24, 56, 88, 120, 200]), None, source=boundary)

    # Codewords whose last beat holds every count of bytes
    for count in range(1, 33):
        sizes = [rng.randrange(8, 80), count, 32 * rng.randrange(1, 3) + count, rng.randrange(1, 33)]
        run.grant(420, sum(sizes) - 8, sizes, source=source)

    # Grants of many short codewords
    for _ in range(24):
        sizes = [rng.randrange(8, 40)] + [rng.randrange(1, 41) for _ in range(rng.randrange(8, 17))]
        run.grant(421, sum(sizes) - 8, sizes, source=source)

    # Frames of header only, LEN equal to the EHDR length
    for ehdr in (0, 1, 4, 26):
        stream = run.stream(422, source)
        for _ in range(3):
            stream.push(mac_frame(rng, 6 + ehdr, 3, ehdr))
            stream.push(mac_frame(rng, rng.randrange(40, 90), 0, 0))
        run.grant(422, rng.randrange(100, 300), None)
    docsis_hcs_grants(run)

    # HCS errors that change exactly one bit of the check register
    segment_hcs_bits(run, 430, 431)
    mac_hcs_bits(run, 432, [433, 434])
    run.write(directory)


def run_back_to_back(directory):
    run = Run("back_to_back", 14, "back-to-back grants of one flow and the A, other, B spacing")
    rng = run.rng
    run.ready(READY_HIGH)
    source = random_frames(40, 160)
    for beats in (1, 2, 3):
        for _ in range(40):
            total = rng.randrange(32 * (beats - 1) + 12, 32 * beats + 1)
            run.grant(20 + beats, total - 8, [total], source=source)
        run.idle(20)
    for beats in (1, 2, 3):
        for _ in range(30):
            total = rng.randrange(32 * (beats - 1) + 12, 32 * beats + 1)
            run.grant(30, total - 8, [total], source=source)
            other = rng.choice([34, 31, 130])
            run.grant(other, 24, [32], source=source)
        run.idle(20)
    for _ in range(60):
        flow = rng.choice([40, 44])
        beats = rng.randrange(1, 4)
        total = rng.randrange(32 * (beats - 1) + 12, 32 * beats + 1)
        run.grant(flow, total - 8, [total], source=source)

    # Cut headers at every offset, continued back to back or after other grants
    spacings = ([], [34], [130, 130], [31, 34, 130])
    for ehdr in (0, 3, 10, 26):
        for index, spacing in enumerate(spacings):
            flow = 60 + index
            cuts = list(range(1, 7 + ehdr))
            rng.shuffle(cuts)
            for cut in cuts:
                cut_header(run, flow, cut, ehdr, fc_type=rng.choice([0, 3]))
                other_grants(run, spacing, 1 + (cut & 1), source)
            run.grant(flow, run.stream(flow).pending(), None)
            other_grants(run, spacing, 1, source)
        run.idle(20)

    # Cut headers that fail once the next segment completes them
    faults = (("hcs", 0), ("hcs", 26), ("len", 12), ("ehdr", 40))
    for cut in range(1, 6):
        for fault, ehdr in faults:
            cut_header(run, 70, 2, 4)
            cut_header(run, 70, cut, ehdr, fault=fault, body=rng.choice([0, rng.randrange(1, 40)]))
            other_grants(run, [71], 1, source)
            run.grant(70, run.stream(70).pending() + rng.randrange(20, 100), None)

    # Repeat with PFV clear
    for fault, ehdr in faults:
        cut_header(run, 70, 3, ehdr, fault=fault)
        run.grant(70, run.stream(70).pending() + rng.randrange(20, 100), None, pfv_override=False)
        run.grant(70, rng.randrange(100, 300), None)

    # Cut headers followed by a failed segment or a sequence gap
    for cut in range(1, 6):
        cut_header(run, 72, cut + 8, 8)
        run.grant(72, 200, [208], fails={0})
        cut_header(run, 72, cut + 12, 12)
        run.grant(72, 200, [208], hcs_bad=True)
        cut_header(run, 72, cut, 0)
        run.grant(72, 200, [208], seq_skip=5)
        run.grant(72, 200, None)

    # Sequence gaps and pointer mismatches in the grant after the spacing of
    # DR-2, found against the write-back of the flow's previous grant
    for step in range(90):
        options = ({}, {"seq_skip": rng.randrange(1, 8192)}, {"pointer_shift": rng.randrange(1, 40)})[step % 3]
        run.grant(80, rng.randrange(40, 120), None, source=source)
        other_grants(run, [81 + 4 * (step % 2)], 1, source)
        run.grant(80, rng.randrange(40, 120), None, source=source, **options)
    run.idle(20)

    # End segments at every byte of the last beat, one-beat chunks of one flow
    long_frames = random_frames(300, 600)
    for tail in range(1, 33):
        run.grant(74, 32 * (tail % 3) + tail, None, source=long_frames)
        run.grant(74, tail, None, source=long_frames)
        other_grants(run, [75], 1, source)
    run.idle(20)

    # Start a flow's grant in the cycle after its previous grant, with two PDU
    # starts in the previous grant's last walker beat
    for flow, payloads in ((601, [33, 25, 13, 62, 55]), (292, [4, 54, 58, 34, 38])):
        stream = run.stream(flow)
        stream.seq = 0
        for total in (39, 58, 12, 39, 40):
            stream.push(mac_frame(rng, total, 0, 0))
        for payload in payloads:
            run.grant(flow, payload, [payload + 8], sid=5, chan=3)
        run.idle(20)

    # Vary the same pattern: a grant of three link beats whose last walker beat
    # holds the PDU start of a short frame B and the whole header of a frame C,
    # then C's end and a frame D in a grant of at most two link beats
    stream = run.stream(604)
    for _ in range(60):
        payload = rng.randrange(57, 65)
        b_pdu = rng.randrange(32, min(38, payload - 8))
        c_start = rng.randrange(b_pdu + 1, payload - 6)
        a_tail = b_pdu - 6
        while True:
            c_rest = rng.randrange(1, 33)
            d_total = rng.randrange(12, 61)
            if c_rest + d_total + 8 <= 64:
                break
        sizes = (rng.randrange(12, 61), rng.randrange(max(12, a_tail + 1), a_tail + 40), c_start - a_tail,
                 payload - c_start + c_rest, d_total)
        for total in sizes:
            stream.push(mac_frame(rng, total, 0, 0))
        first = stream.pending() - sum(sizes[2:]) - a_tail
        run.grant(604, first, [first + 8])
        run.grant(604, payload, [payload + 8])
        run.grant(604, stream.pending(), [stream.pending() + 8])
        run.idle(16)

    # Sweep segment sizes over short packets, back to back in one flow
    def short_packets(rng):
        return mac_frame(rng, rng.randrange(12, 61), 0, 0)
    for _ in range(300):
        payload = rng.randrange(1, 63)
        run.grant(603, payload, [payload + 8], source=short_packets)
    run.grant(603, run.stream(603).pending(), None)
    run.write(directory)


def run_bank_stress(directory):
    run = Run("bank_stress", 15, "one-beat grants of mixed flows and of changing banks, two-beat grants in one bank")
    rng = run.rng
    run.ready(READY_HIGH)
    source = random_frames(32, 200)
    flows = rng.sample(range(1024), 24)
    run.action(STALL_START, 0, "stall_cycles_one_beat")
    for _ in range(700):
        run.grant(rng.choice(flows), 24, [32], source=source)
    run.action(STALL_STOP, 1, "stall_cycles_one_beat")
    run.drain()
    bank = [4 * index + 2 for index in rng.sample(range(256), 12)]
    run.action(STALL_START, 0, "stall_cycles_same_bank")
    for _ in range(600):
        run.grant(rng.choice(bank), 56, [64], source=source)
    run.action(STALL_STOP, 1, "stall_cycles_same_bank")
    run.drain()

    # Check full rate over a long run of one-beat grants whose bank changes
    # at every grant, in a random order
    groups = [[4 * index + bank for index in rng.sample(range(256), 4)] for bank in range(4)]
    long_frames = random_frames(150, 900)
    bank = 0
    run.action(STALL_START, 0, "stall_cycles_bank_change")
    for _ in range(10000):
        bank = (bank + rng.randrange(1, 4)) % 4
        run.grant(rng.choice(groups[bank]), 24, [32], source=long_frames)
    run.action(STALL_STOP, 1, "stall_cycles_bank_change")
    run.write(directory)


def run_two_beat(directory):
    run = Run("two_beat_56", 16, "two-beat grants of 56 payload bytes, frames of 33 and 79 bytes")
    rng = run.rng
    run.ready(READY_HIGH)
    flows = [5, 6, 9, 12, 514, 1023]
    run.action(STALL_START, 0, "stall_cycles_two_beat_56")
    for _ in range(1200):
        run.grant(rng.choice(flows), 56, [64], source=sized_frames([33, 79]))
    run.action(STALL_STOP, 1, "stall_cycles_two_beat_56")
    run.drain()

    # Cut every segment inside a header whose LEN has arrived, and finish it
    # in the same flow's next grant
    run.action(STALL_START, 0, "stall_cycles_cut_header")
    for flow, ehdr, cut in ((40, 0, 4), (41, 8, 9), (42, 0, 5)):
        stream = run.stream(flow, sized_frames([56], ehdr=ehdr))
        stream.push(mac_frame(rng, 56 - cut, 0, ehdr))
        for _ in range(250):
            run.grant(flow, 56, [64])
    run.action(STALL_STOP, 1, "stall_cycles_cut_header")
    run.drain()

    # Start a PDU in a grant's last beat, with the next frame's PDU in the
    # following grant's first beat
    run.action(STALL_START, 0, "stall_cycles_pdu_boundary")
    for flow in (43, 44):
        stream = run.stream(flow, sized_frames([34, 78], ehdr=10))
        stream.push(mac_frame(rng, 26, 3, 0))
        for _ in range(300):
            run.grant(flow, 56, [64])
    run.action(STALL_STOP, 1, "stall_cycles_pdu_boundary")
    run.drain()

    # Pair header-only frames of 32 bytes with packets whose PDU starts in
    # the beat where the header-only frame ends
    run.action(STALL_START, 0, "stall_cycles_header_only")
    for flow in (45, 46):
        stream = run.stream(flow, header_only_pairs())
        stream.push(mac_frame(rng, 92, 3, 0))
        for _ in range(150):
            run.grant(flow, 88, [96])
    run.action(STALL_STOP, 1, "stall_cycles_header_only")
    run.drain()

    # Start a header-only packet at the last byte of every other beat, with
    # the next packet's header and PDU in the following beat
    run.action(STALL_START, 0, "stall_cycles_header_last_byte")
    for flow in (47, 48, 49):
        stream = run.stream(flow)
        stream.push(mac_frame(rng, 31, 3, 0))
        for index in range(111):
            ehdr = (0, 4, 10)[index % 3]
            stream.push(mac_frame(rng, 6 + ehdr, 0, ehdr))
            stream.push(mac_frame(rng, 58 - ehdr, 0, 0))
        stream.push(mac_frame(rng, 6, 0, 0))
        stream.push(mac_frame(rng, 27, 0, 0))
        run.grant(flow, 64 * 112, split(64 * 112 + 8, LONG_CW))
    run.action(STALL_STOP, 1, "stall_cycles_header_last_byte")
    run.write(directory)


def run_idle_exit(directory):
    run = Run("idle_exit", 17, "single frames followed by an idle link")
    rng = run.rng
    run.ready(READY_HIGH)
    for index in range(12):
        flow = 50 + index
        size = rng.choice([70, 40, 200, 1000])
        stream = run.stream(flow)
        stream.push(mac_frame(rng, size, 0, rng.choice([0, 4])))
        run.grant(flow, size, None)
        run.exit_bound(48)

    # A frame ends in the grant while the next stays open
    for index in range(6):
        flow = 70 + index
        stream = run.stream(flow)
        stream.push(mac_frame(rng, 90, 0, 0))
        stream.push(mac_frame(rng, 300, 0, 0))
        run.grant(flow, 90 + rng.randrange(1, 100), None)
        run.exit_bound(48)
        run.grant(flow, stream.pending(), None)
        run.exit_bound(48)
    run.write(directory)


def run_backpressure(directory):
    run = Run("backpressure", 18, "pb_tready back-pressure and flow set-ups with grants in flight")
    rng = run.rng
    source = random_frames(32, 700, short_share=0.1)
    flows = [100, 101, 102, 103, 356, 612]
    sids = {flow: flow + 100 for flow in flows}
    configured = set()
    run.ready(READY_RANDOM, 128)
    for step in range(220):
        if step == 80:
            run.ready(READY_BURSTS, 40, 200)
        if step == 150:
            run.ready(READY_BURSTS, 3, 2)
        flow = rng.choice(flows)
        total = rng.randrange(40, 700)
        run.grant(flow, total - 8, cw_plan(rng, total), sid=sids[flow], source=source)
        if step % 23 == 7:
            sids[flow] = rng.randrange(1 << 14)
            run.setup(flow, sids[flow])
            configured.add(flow)
        if step % 37 == 11 and flow in configured:
            run.grant(flow, 200, None, sid=sids[flow] ^ 0x155, foreign=True, source=source)
    run.ready(READY_HIGH)
    run.drain()

    # Pile up short grants of many flows behind long pb_tready stalls
    long_frames = random_frames(150, 900)
    banks = [[4 * index + bank for index in rng.sample(range(256), 16)] for bank in range(4)]
    patterns = [(200, 600, 0.0, 48), (120, 900, 0.5, 16), (255, 450, 1.0, 32), (60, 700, 0.3, 1)]
    for high, low, two_beat_share, stretch in patterns:
        run.ready(READY_BURSTS, high, low)
        for count in range(480):
            # Sweep one bank at a time to keep its macro busy with reads, which holds back the queued writes
            if count % stretch == 0:
                bank = banks[rng.randrange(4)]
            flow = bank[count % len(bank)]
            if rng.random() < two_beat_share:
                payload = rng.randrange(25, 57)
            else:
                payload = rng.randrange(1, 25)
            run.grant(flow, payload, [payload + 8], sid=sids.get(flow), source=long_frames)
        run.ready(READY_HIGH)
        run.drain()

    # Check full rate with the reservations near their limits
    run.action(STALL_START, 0, "stall_cycles_bank_rotation")
    for count in range(800):
        bank = banks[count % 4]
        flow = bank[(count // 4) % len(bank)]
        run.grant(flow, 24, [32], sid=sids.get(flow), source=long_frames)
    run.action(STALL_STOP, 1, "stall_cycles_bank_rotation")
    run.write(directory)


def run_ring(directory):
    run = Run("ring", 19, "ring accesses, flow set-ups and SID checks during traffic")
    rng = run.rng
    run.ready(READY_RANDOM, 200)
    source = random_frames(32, 900)
    run.action(RING_CHECKS)
    run.action(RING_TRAFFIC, 60)
    flows = [1, 2, 3, 4, 600]
    sids = {flow: flow + 100 for flow in flows}
    configured = set()
    for step in range(300):
        flow = rng.choice(flows)
        total = rng.randrange(40, 500)
        run.grant(flow, total - 8, cw_plan(rng, total), sid=sids[flow], source=source)
        if step % 40 == 20:
            sids[flow] = rng.randrange(1 << 14)
            run.setup(flow, sids[flow])
            configured.add(flow)
        if step % 30 == 5 and flow in configured:
            run.grant(flow, 150, None, sid=sids[flow] ^ 0x2AA, foreign=True, source=source)
        if step % 50 == 0:
            run.idle(rng.randrange(20, 300))
    run.write(directory)


def run_ring_reset(directory):
    run = Run("ring_reset", 20, "ring reset in mid-traffic")
    rng = run.rng
    run.ready(READY_RANDOM, 220)
    source = random_frames(32, 900)
    run.action(RING_TRAFFIC, 40)
    for step in range(300):
        flow = rng.choice([11, 12, 13, 900])
        total = rng.randrange(40, 500)
        run.grant(flow, total - 8, cw_plan(rng, total), source=source)
        if step in (100, 220):
            run.action(RING_RESET)
    run.write(directory)


def run_core_reset(directory):
    run = Run("core_reset", 21, "core reset pulses against ring reads, core reset mid-frame with pb_tready low")
    rng = run.rng
    run.ready(READY_HIGH)
    run.action(RING_CORE_SWEEP, 4)
    source = random_frames(300, 1500)
    flows = [60, 61, 62, 63, 64]
    for step in range(30):
        flow = rng.choice(flows)
        total = rng.randrange(100, 800)
        run.grant(flow, total - 8, cw_plan(rng, total), source=source)
    run.core_reset()
    for step in range(12):
        flow = rng.choice(flows)
        total = rng.randrange(100, 800)
        run.grant(flow, total - 8, cw_plan(rng, total), source=source)
    run.new_phase()

    # Resume every flow at an arbitrary sequence number and mid-frame
    for flow in flows:
        stream = run.stream(flow, source)
        stream.seq = rng.randrange(8192)
        stream.take(rng.randrange(1, 200))
    run.ready(READY_RANDOM, 180)
    for step in range(80):
        flow = rng.choice(flows)
        total = rng.randrange(100, 800)
        run.grant(flow, total - 8, cw_plan(rng, total), source=source)
    run.write(directory)


def run_fcs(directory):
    run = Run("fcs", 22, "Ethernet FCS inside one segment and across segments")
    rng = run.rng
    run.ready(READY_HIGH)

    def source(rng):
        total = rng.choice([30, 64, 64, 100, 300, 700, 1518])
        kind = rng.random()
        if kind < 0.1:
            return mac_frame(rng, rng.randrange(6, 10), 0, 0)
        if kind < 0.2:
            return mac_frame(rng, total, 3, 0)
        return mac_frame(rng, total, 0, rng.choice([0, 0, 5, 26]) if total > 60 else 0,
                         fcs_ok=rng.random() < 0.6)
    flows = [200, 201, 202, 203]
    for step in range(220):
        flow = rng.choice(flows)
        total = rng.randrange(20, 500)
        run.grant(flow, total - 8, split(total, rng.choice([SHORT_CW, MEDIUM_CW])), source=source)
    for step in range(60):
        run.grant(rng.choice(flows), rng.randrange(1, 25), None, source=source)

    # Packet PDUs of zero to four bytes
    for ehdr in (0, 2, 26):
        stream = run.stream(204, source)
        for length in range(5):
            stream.push(mac_frame(rng, 6 + ehdr + length, 0, ehdr))
            stream.push(mac_frame(rng, rng.randrange(64, 100), 0, 0))
        run.grant(204, stream.pending() - rng.randrange(1, 30), None)

    # End every grant of one payload beat 8 or 7 bytes into a packet, so that
    # the carried bytes hold its start and the first byte of its PDU
    for flow, filler in ((205, 24), (206, 25)):
        stream = run.stream(flow)
        stream.push(mac_frame(rng, filler, 3, 0))
        for _ in range(40):
            stream.push(mac_frame(rng, 32, 0, 0, fcs_ok=rng.random() < 0.7))
        for _ in range(40):
            run.grant(flow, 32, [40])

    run.write(directory)


RUNS = {
    "workload": run_workload,
    "erasure": run_erasure,
    "errors": run_errors,
    "back_to_back": run_back_to_back,
    "bank_stress": run_bank_stress,
    "two_beat_56": run_two_beat,
    "idle_exit": run_idle_exit,
    "backpressure": run_backpressure,
    "ring": run_ring,
    "ring_reset": run_ring_reset,
    "core_reset": run_core_reset,
    "fcs": run_fcs,
}


def main():
    parser = argparse.ArgumentParser(description="Write the USR testbench cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        RUNS[name](args.out)


if __name__ == "__main__":
    main()
