# Naos-PPE reference model

import math
import os
import sys

from naos_program import (
    BRANCH_ENTRIES, BRANCH_STRIDE, CMD_READ, CMD_WRITE, COUNTERS_PER_PORT,
    CW_CLASS_SET, CW_CONN_REQ, CW_CSUM_IP, CW_CSUM_L4, CW_PFLAG, CW_QUEUE_SET, CW_RULE_ARM,
    EOF_CONN_HIT, EOF_CONN_IN_ORDER, EOF_IP_BAD, EOF_IP_OK, EOF_L4_BAD, EOF_L4_OK,
    EOF_MATCH_HIT, EOF_PROGRAM, FIELDS, FLAG_DELAY, FLAG_ET_ARP, FLAG_ET_IPV4, FLAG_ET_IPV6,
    FLAG_IP_FRAGMENT, FLAG_IP_OPTIONS, FLAG_IP_TCP, FLAG_IP_UDP, FLAG_MAC_BROADCAST,
    FLAG_MAC_MULTICAST, FLAG_MATCH_HIT, FLAG_PROGRAM, FLAG_VLAN, MATCH_ENTRIES, MATCH_STRIDE,
    MAX_STORED_BYTES, PORTS, REG_BRANCH, REG_CONN_ADDR, REG_CONN_CMD, REG_CONN_DATA_HI,
    REG_CONN_DATA_LO, REG_CTRL, REG_FIELD_CFG, REG_MATCH, REG_UCODE_ADDR, REG_UCODE_CMD,
    REG_UCODE_DATA_HI, REG_UCODE_DATA_LO, RING_WORDS, STATUS_ENTRIES,
    connection_hash,
)

CORE_PERIOD_NS = 8.695
RX_PERIOD_NS = 40
GOOD_RESIDUE = 0xC704DD7B

# A stop counts as a link loss only well above the 16-cycle monitor limit, and as a
# pause only well below it, because the monitor's synchronizer blurs the limit.
LOSS_MIN_NS = 300
PAUSE_MAX_NS = 50

# Margins that keep the ring and status FIFO decisions independent of the exact
# engine timing. Release times are bounded by [early, nominal + slack].
COMMIT_EARLY_NS = 100
COMMIT_NOMINAL_NS = 200
COMMIT_LATE_NS = 400
SLACK_FREE_NS = 20000
SLACK_HOLD_NS = 5000
RING_MARGIN_WORDS = 4
RESTART_GUARD_CYCLES = 10
ORDER_WINDOW_NS = 5000

# The open flag and its echo each cross two flops, two to three clk_slow periods
# (69.6 to 104.3 ns) into the monitor and two rx_clk edges back, so the echo follows
# a change of frame_open by 3 or 4 rx_clk edges.
ECHO_EDGES = (3, 4)

OP_IDLE = 0x0
OP_PREAMBLE = 0x1
OP_BYTE = 0x2
OP_ERROR_BYTE = 0x3
OP_STOP = 0x4
OP_NIBBLE = 0x5
OP_END = 0xF


class ModelError(Exception):
    pass


# CRC-32 in wire bit order
def _crc_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
        table.append(crc)
    return table


_CRC_TABLE = _crc_table()


def crc_residue(data):
    """CRC register after all bytes, in the MSB-first form used by the specification."""
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ _CRC_TABLE[(crc ^ byte) & 0xFF]
    return int(f"{crc:032b}"[::-1], 2)


def fold(total):
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def halves_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    return sum((data[i] << 8) | data[i + 1] for i in range(0, len(data), 2))


# Register file
class Registers:
    def __init__(self):
        self.ctrl = 0
        self.field_cfg = [0] * FIELDS
        self.match = [[0] * 7 for _ in range(MATCH_ENTRIES)]
        self.branch_cond = [0] * BRANCH_ENTRIES
        self.branch_ctrl = [0] * BRANCH_ENTRIES
        self.ucode = {}
        self.conn = {}
        self.ucode_addr = 0
        self.ucode_data = [0, 0]
        self.conn_addr = 0
        self.conn_data = [0, 0]

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.ctrl = data & 0xFF01
        elif REG_FIELD_CFG <= address < REG_FIELD_CFG + 4 * FIELDS and address % 4 == 0:
            self.field_cfg[(address - REG_FIELD_CFG) // 4] = data & 0x137F
        elif REG_MATCH <= address < REG_MATCH + MATCH_STRIDE * MATCH_ENTRIES:
            entry, offset = divmod(address - REG_MATCH, MATCH_STRIDE)
            masks = [0xFFFFFFFF, 0xFFFF, 0xFFFFFFFF, 0xFFFF, 0x0FFF0FFF, 0xFFFFFFFF, 0x1]
            if offset % 4 or offset // 4 >= 7:
                raise ModelError(f"setup writes unmapped address {address:#06x}")
            self.match[entry][offset // 4] = data & masks[offset // 4]
        elif REG_BRANCH <= address < REG_BRANCH + BRANCH_STRIDE * BRANCH_ENTRIES:
            entry, offset = divmod(address - REG_BRANCH, BRANCH_STRIDE)
            if offset == 0:
                self.branch_cond[entry] = data
            elif offset == 4:
                self.branch_ctrl[entry] = data & 0x8000FFFF
            else:
                raise ModelError(f"setup writes unmapped address {address:#06x}")
        elif address == REG_UCODE_ADDR:
            self.ucode_addr = data & 0xFF
        elif address == REG_UCODE_DATA_LO:
            self.ucode_data[0] = data
        elif address == REG_UCODE_DATA_HI:
            self.ucode_data[1] = data
        elif address == REG_UCODE_CMD:
            if data == CMD_WRITE:
                self.ucode[self.ucode_addr] = self.ucode_data[1] << 32 | self.ucode_data[0]
            elif data == CMD_READ:
                word = self.ucode.get(self.ucode_addr, 0)
                self.ucode_data = [word & 0xFFFFFFFF, word >> 32]
        elif address == REG_CONN_ADDR:
            self.conn_addr = data & 0x1FF
        elif address == REG_CONN_DATA_LO:
            self.conn_data[0] = data
        elif address == REG_CONN_DATA_HI:
            self.conn_data[1] = data
        elif address == REG_CONN_CMD:
            if data == CMD_WRITE:
                self.conn[self.conn_addr] = self.conn_data[1] << 32 | self.conn_data[0]
            elif data == CMD_READ:
                entry = self.conn.get(self.conn_addr, 0)
                self.conn_data = [entry & 0xFFFFFFFF, entry >> 32]
        else:
            raise ModelError(f"setup writes unmapped or read-only address {address:#06x}")

    @property
    def run(self):
        return bool(self.ctrl & 1)

    @property
    def start_pc(self):
        return (self.ctrl >> 8) & 0xFF

    def field(self, index):
        value = self.field_cfg[index]
        return value & 0x7F, ((value >> 8) & 0x3) + 1, bool(value & 0x1000)


# Receive side
class RxFrame:
    def __init__(self, port, data, error, start_ns, end_ns):
        self.port = port
        self.data = bytes(data)
        self.length = len(data)
        self.start_ns = start_ns
        self.end_ns = end_ns
        self.length_error = self.length < 64 or self.length > 1522
        self.fcs_ok = not error and self.length >= 4 and crc_residue(self.data) == GOOD_RESIDUE
        self.stored_bytes = 0 if self.length < 4 else min(self.length - 4, MAX_STORED_BYTES)
        self.words = math.ceil(self.stored_bytes / 4)
        self.good = self.fcs_ok and not self.length_error
        self.release_early = None
        self.release_late = None

    @property
    def stored(self):
        return self.data[:self.stored_bytes]


def parse_port_file(lines):
    events = []
    for line in lines:
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        value = int(text, 16)
        op, argument = value >> 12, value & 0xFFF
        events.append((op, argument))
        if op == OP_END:
            break
    return events


def release_edges(opened, closed):
    """rx_clk edges at which a frame can be released, from the edge that raised its
    open flag and the edge that closed it. The flag falls once it is closed and its
    echo is up, and the frame is released the edge after the echo has fallen."""
    edges = set()
    for up in ECHO_EDGES:
        fall = max(closed, opened + up + 1)
        edges.update(fall + 1 + down for down in ECHO_EDGES)
    return edges


def receive(port, events):
    """Run the MII receiver of one port. Returns frames, link drops, refused
    frames and end time."""
    frames = []
    link_drops = 0
    refused = 0
    time = 0.0
    state = "wait_low"
    nibbles = []
    error = False
    start_ns = 0.0
    last_end_ns = None
    guard = 0
    seen_low = False

    # Edges count rx_clk cycles, one per nibble. waiting holds the edges at which
    # the frame that waits for its echo can be released, and behind those of a
    # frame that has ended behind it.
    edge = 0
    start_edge = 0
    waiting = set()
    behind = None
    paused = False

    # rx_er on a preamble nibble or on the start delimiter marks the frame too.
    marked = False

    def in_flight():
        return bool(waiting) and max(waiting) >= edge or behind is not None \
            or state == "data" and edge <= start_edge + 1 + max(ECHO_EDGES)

    def start_delimiter():
        nonlocal state, nibbles, error, start_ns, start_edge, waiting, behind, refused
        if behind is not None:
            if paused:
                raise ModelError(f"port {port}: pause while two frames wait, before {time:.0f} ns")
            if edge <= min(waiting):
                refused += 1
                state = "wait_low"
                return
            if edge <= max(waiting):
                raise ModelError(f"port {port}: start delimiter at {time:.0f} ns may or may not "
                                 f"be refused")
            waiting, behind = behind, None
        state = "data"
        nibbles = []
        error = marked
        start_ns = time
        start_edge = edge

    def frame_end():
        nonlocal waiting, behind
        pending = [released for released in waiting if released >= edge]
        if pending and paused:
            raise ModelError(f"port {port}: pause while a frame waits, before {time:.0f} ns")
        deferred = {released > edge for released in pending}
        if len(deferred) > 1:
            raise ModelError(f"port {port}: frame end at {time:.0f} ns may or may not wait "
                             f"behind the frame before it")

        # Every frame opens at the edge that samples its start delimiter. One that
        # ends behind a waiting frame closes the edge after that frame's release.
        if deferred == {True}:
            behind = set()
            for released in pending:
                behind |= release_edges(start_edge, released + 1)
            return
        waiting = release_edges(start_edge, edge + 1)

    def cycle(valid, nibble, rx_er):
        nonlocal time, state, nibbles, error, start_ns, last_end_ns, guard, seen_low, edge, paused, marked
        if paused and not in_flight():
            paused = False
        if guard:
            if valid and seen_low:
                raise ModelError(f"port {port}: preamble within {RESTART_GUARD_CYCLES} cycles "
                                 f"of a restart at {time:.0f} ns")
            seen_low |= not valid
            guard -= 1
        if state == "wait_low":
            if not valid:
                state = "idle"
        elif state == "idle":
            if valid:
                state = "preamble" if nibble == 0x5 else "wait_low"
                marked = rx_er
        elif state == "preamble":
            if not valid:
                state = "idle"
            elif nibble == 0xD:
                marked |= rx_er
                start_delimiter()
            elif nibble != 0x5:
                state = "wait_low"
            else:
                marked |= rx_er
        elif state == "data":
            if valid:
                nibbles.append(nibble)
                error |= rx_er
            else:
                data = [nibbles[2 * i] | nibbles[2 * i + 1] << 4 for i in range(len(nibbles) // 2)]
                frames.append(RxFrame(port, data, error, start_ns, time))
                frame_end()
                last_end_ns = time
                state = "idle"
        time += RX_PERIOD_NS
        edge += 1

    for op, argument in events:
        if op == OP_IDLE:
            for _ in range(argument):
                cycle(False, 0, False)
        elif op == OP_PREAMBLE:
            for _ in range(15):
                cycle(True, 0x5, False)
            cycle(True, 0xD, False)
        elif op in (OP_BYTE, OP_ERROR_BYTE):
            cycle(True, argument & 0xF, op == OP_ERROR_BYTE)
            cycle(True, (argument >> 4) & 0xF, op == OP_ERROR_BYTE)
        elif op == OP_NIBBLE:
            cycle(True, argument & 0xF, False)
        elif op == OP_STOP:
            duration = argument * 10
            if duration >= LOSS_MIN_NS:
                if state == "data":
                    link_drops += 1
                elif state == "preamble":
                    raise ModelError(f"port {port}: link loss during a preamble at {time:.0f} ns")
                if last_end_ns is not None and time - last_end_ns < RESTART_GUARD_CYCLES * RX_PERIOD_NS:
                    raise ModelError(f"port {port}: link loss right after a frame end at {time:.0f} ns")
                if bool(waiting) and max(waiting) >= edge or behind is not None:
                    raise ModelError(f"port {port}: link loss while a frame waits for its echo "
                                     f"at {time:.0f} ns")
                state = "wait_low"
                guard = RESTART_GUARD_CYCLES
                seen_low = False
                waiting = set()
            elif duration > PAUSE_MAX_NS:
                raise ModelError(f"port {port}: stop of {duration} ns is too close to the loss limit")
            elif in_flight():
                paused = True
            time += duration
        elif op == OP_END:
            break
        else:
            raise ModelError(f"port {port}: unknown opcode {op:#x}")
    if state == "data":
        cycle(False, 0, False)
    return frames, link_drops, refused, time


# Front end commit decisions
def commit_frames(received, hold_release_ns=None):
    """Decide which frames enter the status FIFO, with bounded engine timing."""
    hold = hold_release_ns is not None
    slack = SLACK_HOLD_NS if hold else SLACK_FREE_NS
    committed = [[] for _ in range(PORTS)]
    overflow = [0] * PORTS
    candidates = sorted((frame for frames in received for frame in frames),
                        key=lambda frame: (frame.end_ns, frame.port))
    engine_free = 0.0
    first_hold_frame = None

    for frame in candidates:
        own = committed[frame.port]

        # status FIFO space
        entries_min = sum(1 for c in own if c.release_early > frame.end_ns + COMMIT_LATE_NS)
        entries_max = sum(1 for c in own if c.release_late > frame.end_ns)
        full_min = entries_min >= STATUS_ENTRIES
        full_max = entries_max >= STATUS_ENTRIES
        if full_min != full_max:
            raise ModelError(f"port {frame.port}: status FIFO state undecidable at {frame.end_ns:.0f} ns")

        # ring space
        words_max = sum(c.words for c in own if c.release_late > frame.start_ns)
        words_min = sum(c.words for c in own if c.release_early > frame.end_ns)
        fits = words_max + frame.words <= RING_WORDS - RING_MARGIN_WORDS
        overruns = words_min + frame.words > RING_WORDS
        if not fits and not overruns and not full_min:
            raise ModelError(f"port {frame.port}: ring space undecidable at {frame.end_ns:.0f} ns")

        if full_min or overruns:
            overflow[frame.port] += 1
            continue

        # engine release estimate
        available = frame.end_ns + COMMIT_NOMINAL_NS
        start = max(available, engine_free)
        if hold and frame.end_ns < hold_release_ns:
            if first_hold_frame is None:
                first_hold_frame = frame
                if not frame.good:
                    raise ModelError("the first frame under the hold must be good")
            elif frame.end_ns - first_hold_frame.end_ns < 1000 and frame.port != first_hold_frame.port:
                raise ModelError("two ports commit the first frames under the hold together")
            start = max(start, hold_release_ns)
            frame.release_early = hold_release_ns
        else:
            frame.release_early = frame.end_ns + COMMIT_EARLY_NS
        finish = start + (frame.words + 1 if frame.good else 1) * CORE_PERIOD_NS
        engine_free = finish + (4 * CORE_PERIOD_NS if frame.good else 0)
        frame.release_late = finish + slack
        own.append(frame)
    return committed, overflow


# Classification engine
class Engine:
    def __init__(self, registers, strict=True):
        self.regs = registers
        self.conn = dict(registers.conn)
        self.strict = strict
        self.lookups = []

    def microcode(self, pc):
        if pc not in self.regs.ucode:
            if not self.strict:
                return 0
            raise ModelError(f"frame reads microcode address {pc} that the setup never wrote")
        return self.regs.ucode[pc]

    def branch(self, pc, flags):
        for t in range(BRANCH_ENTRIES):
            ctrl = self.regs.branch_ctrl[t]
            cond = self.regs.branch_cond[t]
            if not ctrl >> 31 or (ctrl & 0xFF) != pc:
                continue
            if flags & (cond >> 16) == cond & 0xFFFF:
                return (ctrl >> 8) & 0xFF
        return (pc + 1) & 0xFF

    def match(self, destination, vid, ethertype):
        for e in range(MATCH_ENTRIES):
            mac_lo, mac_hi, mask_lo, mask_hi, vlan, etype, ctrl = self.regs.match[e]
            if not ctrl & 1:
                continue
            mac = mac_hi << 32 | mac_lo
            mac_mask = mask_hi << 32 | mask_lo
            if (destination ^ mac) & mac_mask:
                continue
            if (vid ^ vlan) & (vlan >> 16) & 0xFFF:
                continue
            if (ethertype ^ etype) & (etype >> 16):
                continue
            return e
        return None

    def classify(self, frame):
        data = frame.stored
        count = len(data)
        words = frame.words

        def byte(i):
            return data[i] if i < count else 0

        def field16(i):
            return byte(i) << 8 | byte(i + 1)

        # header decode
        tagged = count >= 14 and data[12] == 0x81 and data[13] == 0x00
        ethertype_at = 16 if tagged else 12
        ethertype = field16(ethertype_at)
        ip = 18 if tagged else 14
        vid = field16(14) & 0xFFF if tagged else 0
        destination = int.from_bytes(bytes(byte(i) for i in range(6)), "big")
        ipv4 = ethertype == 0x0800
        ihl = byte(ip) & 0xF
        total_length = field16(ip + 2)
        protocol = byte(ip + 9)

        # flag set words
        set_after = {}

        def mark(flag, last_byte, condition):
            if condition and last_byte < count:
                set_after[flag] = last_byte // 4

        et_last = ethertype_at + 1
        mark(FLAG_VLAN, 13, tagged)
        mark(FLAG_ET_IPV4, et_last, ipv4)
        mark(FLAG_ET_ARP, et_last, ethertype == 0x0806)
        mark(FLAG_ET_IPV6, et_last, ethertype == 0x86DD)
        mark(FLAG_IP_TCP, max(et_last, ip + 9), ipv4 and protocol == 6)
        mark(FLAG_IP_UDP, max(et_last, ip + 9), ipv4 and protocol == 17)
        mark(FLAG_IP_OPTIONS, max(et_last, ip), ipv4 and ihl > 5)
        mark(FLAG_IP_FRAGMENT, max(et_last, ip + 7),
             ipv4 and (byte(ip + 6) & 0x20 or field16(ip + 6) & 0x1FFF))
        broadcast = destination == 0xFFFFFFFFFFFF
        mark(FLAG_MAC_BROADCAST, 5, broadcast)
        mark(FLAG_MAC_MULTICAST, 5, byte(0) & 1 and not broadcast)
        match_index = self.match(destination, vid, ethertype) if words > 4 else None
        if match_index is not None:
            set_after[FLAG_MATCH_HIT] = 4

        # field layout
        field_spans = []
        for f in range(FIELDS):
            offset, length, after_vlan = self.regs.field(f)
            start = offset + 4 if after_vlan and tagged else offset
            field_spans.append((start, length))
        field_bytes = [[0] * length for _, length in field_spans]

        def field_value(f):
            return int.from_bytes(bytes(field_bytes[f]), "big")

        # word loop
        pc = self.regs.start_pc
        ip_checked = False
        l4_checked = False
        program = False
        rule = None
        class_code = None
        queue = None
        request_word = None
        lookup_fields = None
        trace = []
        for k in range(words):
            if k > 0:
                flags = 0
                if k >= FLAG_DELAY:
                    for flag, word in set_after.items():
                        if word <= k - FLAG_DELAY:
                            flags |= flag
                pc = self.branch(pc, flags)
            cw = self.microcode(pc)
            trace.append(pc)

            for f in range(FIELDS):
                if not cw >> f & 1:
                    continue
                start, length = field_spans[f]
                for b in range(4 * k, 4 * k + 4):
                    if start <= b < start + length and b < count:
                        field_bytes[f][b - start] = data[b]

            if cw & CW_CONN_REQ and request_word is None:
                request_word = k
                if k <= words - 3:
                    lookup_fields = [field_value(f) for f in range(4)]
            ip_checked |= bool(cw & CW_CSUM_IP)
            l4_checked |= bool(cw & CW_CSUM_L4)
            if cw & CW_PFLAG and not program:
                program = True
                set_after[FLAG_PROGRAM] = k
            if cw & CW_RULE_ARM:
                rule = ((cw >> 16) & 0xFF, (cw >> 24) & 0xFF, (cw >> 32) & 0xF, (cw >> 36) & 0xF)
            if cw & CW_CLASS_SET:
                class_code = (cw >> 40) & 0xFF
            if cw & CW_QUEUE_SET:
                queue = (cw >> 48) & 0xF

        # checksums
        header_bytes = 4 * ihl
        in_frame = ipv4 and ip + total_length <= count and ip + header_bytes <= count
        ip_good = in_frame and fold(halves_sum(data[ip:ip + header_bytes])) == 0xFFFF
        l4_good = False
        if in_frame and protocol in (6, 17):
            l4_length = total_length - header_bytes
            if l4_length < 0:
                raise ModelError("frame has an IPv4 total length below its header length")
            total = halves_sum(data[ip + 12:ip + 20]) + protocol + l4_length
            total += halves_sum(data[ip + header_bytes:ip + total_length])
            l4_good = fold(total) == 0xFFFF
            if protocol == 17 and field16(ip + header_bytes + 6) == 0:
                l4_good = True
            # a checksum field that is not all in the stored bytes is not in the frame
            checksum_end = ip + header_bytes + (8 if protocol == 17 else 18)
            if checksum_end > count:
                l4_good = False

        # connection lookup
        conn_hit = False
        in_order = False
        conn_index = 0
        conn_queue = 0
        if lookup_fields is not None:
            field0, field1, field2, sequence = lookup_fields
            index, tag = connection_hash(field0, field1, field2)
            conn_index = index
            if index not in self.conn and self.strict:
                raise ModelError(f"lookup reads connection entry {index} that the setup never wrote")
            entry = self.conn.get(index, 0)
            valid = bool(entry >> 60 & 1)
            track = bool(entry >> 61 & 1)
            conn_hit = valid and (entry & 0xFFFFFF) == tag
            expected = (entry >> 24) & 0xFFFFFFFF
            in_order = conn_hit and sequence == expected
            conn_queue = (entry >> 56) & 0xF
            stable = field_value(3) == sequence
            self.lookups.append(Lookup(index, tag, lookup_fields, frame, conn_hit,
                                       conn_hit and track, stable))
            if conn_hit and track:
                if not stable:
                    raise ModelError("field 3 changes after the lookup word of a tracked frame")
                segment = 0
                if ipv4 and protocol == 6 and ip + header_bytes + 13 <= count:
                    data_offset = byte(ip + header_bytes + 12) >> 4
                    segment = total_length - header_bytes - 4 * data_offset
                    if segment < 0:
                        raise ModelError("tracked TCP frame has a negative segment length")
                new_sequence = (sequence + segment) & 0xFFFFFFFF
                self.conn[index] = entry & ~(0xFFFFFFFF << 24) | new_sequence << 24

        # verdict
        ip_ok = ip_checked and ip_good
        l4_ok = l4_checked and l4_good
        match_hit = match_index is not None
        eof = 0
        eof |= EOF_IP_OK if ip_ok else 0
        eof |= EOF_IP_BAD if ip_checked and not ip_good else 0
        eof |= EOF_L4_OK if l4_ok else 0
        eof |= EOF_L4_BAD if l4_checked and not l4_good else 0
        eof |= EOF_CONN_HIT if conn_hit else 0
        eof |= EOF_CONN_IN_ORDER if in_order else 0
        eof |= EOF_MATCH_HIT if match_hit else 0
        eof |= EOF_PROGRAM if program else 0
        verdict = 0
        if rule is not None:
            mask, value, verdict_match, verdict_miss = rule
            verdict = verdict_match if eof & mask == value else verdict_miss

        if conn_hit:
            queue_out = conn_queue
        elif queue is not None:
            queue_out = queue
        else:
            queue_out = 0

        descriptor = (
            frame.port
            | count << 2
            | verdict << 13
            | int(match_hit) << 17
            | (match_index or 0) << 18
            | queue_out << 23
            | int(ip_checked) << 27
            | int(ip_ok) << 28
            | int(l4_checked) << 29
            | int(l4_ok) << 30
            | int(conn_hit) << 31
            | int(in_order) << 32
            | (class_code or 0) << 33
            | int(tagged) << 41
            | conn_index << 42
        )

        # payload words
        payload = []
        for k in range(words):
            chunk = data[4 * k:4 * k + 4]
            keep = (1 << len(chunk)) - 1
            payload.append((keep, int.from_bytes(chunk + bytes(4 - len(chunk)), "little")))
        return Classified(frame, descriptor, payload, trace, eof)


class Lookup:
    def __init__(self, index, tag, fields, frame, hit, tracked, stable):
        self.stable = stable
        self.index = index
        self.tag = tag
        self.fields = fields
        self.frame = frame
        self.hit = hit
        self.tracked = tracked


class Classified:
    def __init__(self, frame, descriptor, payload, trace, eof):
        self.frame = frame
        self.descriptor = descriptor
        self.payload = payload
        self.trace = trace
        self.eof = eof

    @property
    def port(self):
        return self.frame.port


class Result:
    def __init__(self):
        self.frames = []
        self.counters = [[0] * COUNTERS_PER_PORT for _ in range(PORTS)]
        self.received = []
        self.lookups = []
        self.end_ns = 0.0


def check_order(lookups):
    """Refuse cases whose connection results depend on the order between ports."""
    by_index = {}
    for lookup in lookups:
        if not lookup.hit:
            continue
        by_index.setdefault(lookup.index, []).append(
            (lookup.frame.end_ns, lookup.frame.port, lookup.tracked))
    for index, entries in by_index.items():
        entries.sort()
        for before, after in zip(entries, entries[1:]):
            if before[1] != after[1] and (before[2] or after[2]) \
                    and after[0] - before[0] < ORDER_WINDOW_NS:
                raise ModelError(f"connection entry {index} is used by ports {before[1]} and "
                                 f"{after[1]} within {ORDER_WINDOW_NS} ns")


def run(writes, port_events, hold_release_cycles=None, strict=True):
    """Model one case: register writes, MII events of every port, optional stream hold."""
    registers = Registers()
    for address, data in writes:
        registers.write(address, data)
    if not registers.run:
        raise ModelError("the setup never sets CTRL.RUN")

    result = Result()
    link_drops = [0] * PORTS
    refused = [0] * PORTS
    for port in range(PORTS):
        frames, link_drops[port], refused[port], end_ns = receive(port, port_events[port])
        result.received.append(frames)
        result.end_ns = max(result.end_ns, end_ns)

    hold_ns = None if hold_release_cycles is None else hold_release_cycles * CORE_PERIOD_NS
    committed, overflow = commit_frames(result.received, hold_ns)

    engine = Engine(registers, strict)
    order = sorted((frame for frames in committed for frame in frames),
                   key=lambda frame: (frame.end_ns, frame.port))
    for frame in order:
        counters = result.counters[frame.port]
        if frame.length_error:
            counters[2] += 1
        elif not frame.fcs_ok:
            counters[1] += 1
        else:
            counters[0] += 1
            result.frames.append(engine.classify(frame))
    for port in range(PORTS):
        result.counters[port][3] = overflow[port] + refused[port]
        result.counters[port][4] = link_drops[port]
    check_order(engine.lookups)
    result.lookups = engine.lookups
    return result


# Case files
GENERATED_LINE = "// Generated by tests/cases/gen_cases.py, do not edit."


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle
                if line.strip() and not line.strip().startswith("//")]


def read_case(folder):
    writes = []
    for text in read_hex(os.path.join(folder, "setup.hex")):
        value = int(text, 16)
        if value == 0xFFFFFFFFFFFF:
            break
        writes.append((value >> 32, value & 0xFFFFFFFF))
    ports = []
    for port in range(PORTS):
        with open(os.path.join(folder, f"port{port}.hex")) as handle:
            ports.append(parse_port_file(handle))
    hold = None
    hold_path = os.path.join(folder, "hold.hex")
    if os.path.exists(hold_path):
        hold = int(read_hex(hold_path)[0], 16)
    return writes, ports, hold


def expect_lines(result):
    lines = []
    for item in result.frames:
        lines.append(f"10{item.descriptor:016X}")
        for keep, word in item.payload:
            lines.append(f"2{keep:X}{word:016X}")
    lines.append("F0" + "0" * 16)
    return lines


def counter_lines(result):
    return [f"{value & 0xFFFFFFFF:08X}" for port in result.counters for value in port]


def describe(descriptor):
    """Descriptor fields as text."""
    fields = [
        ("B", 2, 11), ("verdict", 13, 4), ("match", 17, 1), ("index", 18, 5), ("queue", 23, 4),
        ("ip_checked", 27, 1), ("ip_ok", 28, 1), ("l4_checked", 29, 1), ("l4_ok", 30, 1),
        ("conn_hit", 31, 1), ("in_order", 32, 1), ("class", 33, 8), ("vlan", 41, 1),
        ("conn_index", 42, 9),
    ]
    return " ".join(f"{name} {(descriptor >> low) & ((1 << width) - 1)}"
                    for name, low, width in fields)


def check_case(folder):
    """Recompute a case folder and compare it with its expect and counter files."""
    writes, ports, hold = read_case(folder)
    result = run(writes, ports, hold)
    problems = []
    if read_hex(os.path.join(folder, "expect.hex")) != expect_lines(result):
        problems.append("expect.hex differs from the model")
    if read_hex(os.path.join(folder, "counters.hex")) != counter_lines(result):
        problems.append("counters.hex differs from the model")
    return result, problems


def main(arguments):
    failures = 0
    for folder in arguments:
        try:
            result, problems = check_case(folder)
        except (ModelError, OSError, ValueError) as error:
            print(f"FAIL {folder}: {error}")
            failures += 1
            continue
        status = "FAIL" if problems else "PASS"
        print(f"{status} {folder}: {len(result.frames)} frames streamed"
              + "".join(f", {problem}" for problem in problems))
        failures += bool(problems)
    print(f"{len(arguments) - failures} passed, {failures} failed")
    return 1 if failures or not arguments else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
