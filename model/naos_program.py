# Naos-PPE register map and table encoders

# register map
REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_PARAMS = 0x000C
REG_FIELD_CFG = 0x0100
REG_FIELD_VALUE = 0x0140
REG_MATCH = 0x0200
MATCH_STRIDE = 32
REG_BRANCH = 0x0600
BRANCH_STRIDE = 16
REG_COUNTER = 0x0800
COUNTER_STRIDE = 32
REG_UCODE_ADDR = 0x0A00
REG_UCODE_DATA_LO = 0x0A04
REG_UCODE_DATA_HI = 0x0A08
REG_UCODE_CMD = 0x0A0C
REG_CONN_ADDR = 0x0A10
REG_CONN_DATA_LO = 0x0A14
REG_CONN_DATA_HI = 0x0A18
REG_CONN_CMD = 0x0A1C
ID_VALUE = 0x4E505001
CMD_WRITE = 1
CMD_READ = 2

# sizes
PORTS = 4
RING_WORDS = 1024
STATUS_ENTRIES = 8
FIELDS = 8
MATCH_ENTRIES = 16
BRANCH_ENTRIES = 16
UCODE_WORDS = 256
CONN_ENTRIES = 512
FLAG_DELAY = 5
MAX_STORED_BYTES = 1520
COUNTERS_PER_PORT = 5
COUNTER_NAMES = ("RX_FRAMES", "FCS_ERRORS", "LENGTH_ERRORS", "OVERFLOW_DROPS", "LINK_DROPS")

# microcode word bits
CW_CONN_REQ = 1 << 8
CW_CSUM_IP = 1 << 9
CW_CSUM_L4 = 1 << 10
CW_RULE_ARM = 1 << 11
CW_PFLAG = 1 << 12
CW_CLASS_SET = 1 << 13
CW_QUEUE_SET = 1 << 14

# unit flags
FLAG_VLAN = 1 << 0
FLAG_ET_IPV4 = 1 << 1
FLAG_ET_ARP = 1 << 2
FLAG_ET_IPV6 = 1 << 3
FLAG_IP_TCP = 1 << 4
FLAG_IP_UDP = 1 << 5
FLAG_IP_OPTIONS = 1 << 6
FLAG_IP_FRAGMENT = 1 << 7
FLAG_MATCH_HIT = 1 << 8
FLAG_MAC_BROADCAST = 1 << 9
FLAG_MAC_MULTICAST = 1 << 10
FLAG_PROGRAM = 1 << 11

# end-of-frame flags
EOF_IP_OK = 1 << 0
EOF_IP_BAD = 1 << 1
EOF_L4_OK = 1 << 2
EOF_L4_BAD = 1 << 3
EOF_CONN_HIT = 1 << 4
EOF_CONN_IN_ORDER = 1 << 5
EOF_MATCH_HIT = 1 << 6
EOF_PROGRAM = 1 << 7


def control_word(field_enable=0, conn_request=False, csum_ip=False, csum_l4=False,
                 rule=None, pflag=False, class_code=None, queue=None):
    word = field_enable & 0xFF
    if conn_request:
        word |= CW_CONN_REQ
    if csum_ip:
        word |= CW_CSUM_IP
    if csum_l4:
        word |= CW_CSUM_L4
    if rule is not None:
        mask, value, verdict_match, verdict_miss = rule
        word |= CW_RULE_ARM | (mask & 0xFF) << 16 | (value & 0xFF) << 24
        word |= (verdict_match & 0xF) << 32 | (verdict_miss & 0xF) << 36
    if pflag:
        word |= CW_PFLAG
    if class_code is not None:
        word |= CW_CLASS_SET | (class_code & 0xFF) << 40
    if queue is not None:
        word |= CW_QUEUE_SET | (queue & 0xF) << 48
    return word


def field_config(offset, length, after_vlan=False):
    return (offset & 0x7F) | ((length - 1) & 0x3) << 8 | (1 << 12 if after_vlan else 0)


def connection_entry(tag, expected_sequence, queue=0, valid=True, track=False):
    entry = (tag & 0xFFFFFF) | (expected_sequence & 0xFFFFFFFF) << 24 | (queue & 0xF) << 56
    if valid:
        entry |= 1 << 60
    if track:
        entry |= 1 << 61
    return entry


def connection_hash(field0, field1, field2):
    value = (field0 & 0xFFFFFFFF) << 64 | (field1 & 0xFFFFFFFF) << 32 | (field2 & 0xFFFFFFFF)
    index = 0
    for i in range(11):
        index ^= (value >> (9 * i)) & 0x1FF
    tag = 0
    for i in range(4):
        tag ^= (value >> (24 * i)) & 0xFFFFFF
    return index, tag


class Setup:
    """Register writes in the order that the testbench performs them."""

    def __init__(self):
        self.ucode = []
        self.connections = []
        self.tables = []
        self.control = []

    def microcode(self, address, word):
        self.ucode += [(REG_UCODE_ADDR, address), (REG_UCODE_DATA_LO, word & 0xFFFFFFFF),
                       (REG_UCODE_DATA_HI, word >> 32), (REG_UCODE_CMD, CMD_WRITE)]

    def connection(self, index, entry):
        self.connections += [(REG_CONN_ADDR, index), (REG_CONN_DATA_LO, entry & 0xFFFFFFFF),
                             (REG_CONN_DATA_HI, entry >> 32), (REG_CONN_CMD, CMD_WRITE)]

    def field(self, index, offset, length, after_vlan=False):
        self.tables.append((REG_FIELD_CFG + 4 * index, field_config(offset, length, after_vlan)))

    def match(self, entry, destination=bytes(6), destination_mask=bytes(6), vlan=0, vlan_mask=0,
              ethertype=0, ethertype_mask=0, enable=True):
        base = REG_MATCH + MATCH_STRIDE * entry
        self.tables += [
            (base + 0x00, int.from_bytes(destination[2:6], "big")),
            (base + 0x04, int.from_bytes(destination[0:2], "big")),
            (base + 0x08, int.from_bytes(destination_mask[2:6], "big")),
            (base + 0x0C, int.from_bytes(destination_mask[0:2], "big")),
            (base + 0x10, (vlan & 0xFFF) | (vlan_mask & 0xFFF) << 16),
            (base + 0x14, (ethertype & 0xFFFF) | (ethertype_mask & 0xFFFF) << 16),
            (base + 0x18, 1 if enable else 0),
        ]

    def branch(self, entry, address, target, mask, value, enable=True):
        base = REG_BRANCH + BRANCH_STRIDE * entry
        self.tables += [
            (base + 0x0, (value & 0xFFFF) | (mask & 0xFFFF) << 16),
            (base + 0x4, (address & 0xFF) | (target & 0xFF) << 8 | (1 << 31 if enable else 0)),
        ]

    def run(self, start_pc):
        self.control = [(REG_CTRL, 1 | (start_pc & 0xFF) << 8)]

    def writes(self):
        return self.ucode + self.connections + self.tables + self.control
