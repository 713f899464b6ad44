# Default classification program

from naos_program import (
    EOF_IP_OK, EOF_L4_OK, EOF_MATCH_HIT, FLAG_ET_IPV4, FLAG_IP_FRAGMENT, FLAG_IP_OPTIONS,
    FLAG_IP_TCP, FLAG_IP_UDP, FLAG_VLAN, control_word,
)

# Program layout
#
# Word k of a frame normally runs at START + k. The flags that decide the program
# counter of word k are those after word k - 5, so the branch tables can only split
# frames late:
#
#   untagged  EtherType word 3, protocol word 5  -> split when choosing word 10
#   tagged    EtherType word 4, protocol word 6  -> split when choosing word 11
#
# Fields 0 to 3 (IPv4 source, destination, ports, TCP sequence number) have the
# after-VLAN bit, so one set of offsets serves both layouts. Capture is enabled on
# words 6 to 11, which hold every field byte of both layouts. The TCP word carries
# CONN_REQ and comes at word 10 (untagged) or 11 (tagged), the first word on which
# field 3 is complete. Every frame streamed has at least 15 words, so the request
# is always on a word k <= N - 3.
#
# The class word of each frame type arms the verdict rule and sets class and queue.
# It then branches to a self-looping idle word, so that long frames never run into
# microcode words that the setup did not write.
#
# TCP or UDP with options or fragments takes the other-IPv4 path, because the
# fixed field offsets assume a 20-byte header.

START = 0x20
TAGGED_WORD10 = START + 10
TCP = START + 11
UDP = START + 12
IPV4_OTHER = START + 13
NON_IP = START + 14
IDLE = START + 15

CAPTURE = 0x0F

# verdicts
VERDICT_TCP = 1
VERDICT_UDP = 2
VERDICT_IPV4 = 3
VERDICT_NON_IP = 4
VERDICT_UNKNOWN_STATION = 5
VERDICT_CHECKSUM = 8

# class codes and queues
CLASS_TCP = 1
CLASS_UDP = 2
CLASS_IPV4 = 3
CLASS_NON_IP = 4
QUEUE_TCP = 1
QUEUE_UDP = 2
QUEUE_IPV4 = 3

FIELDS = [
    (26, 4, True),
    (30, 4, True),
    (34, 4, True),
    (38, 4, True),
]

BOTH_SUMS = EOF_IP_OK | EOF_L4_OK


def microcode():
    words = {}

    # common words 0 to 9
    for word in range(10):
        words[START + word] = control_word(field_enable=CAPTURE if word >= 6 else 0)

    # word 10 of tagged frames
    words[TAGGED_WORD10] = control_word(field_enable=CAPTURE)

    # class words
    words[TCP] = control_word(field_enable=CAPTURE, conn_request=True, csum_ip=True, csum_l4=True,
                              rule=(BOTH_SUMS, BOTH_SUMS, VERDICT_TCP, VERDICT_CHECKSUM),
                              class_code=CLASS_TCP, queue=QUEUE_TCP)
    words[UDP] = control_word(csum_ip=True, csum_l4=True,
                              rule=(BOTH_SUMS, BOTH_SUMS, VERDICT_UDP, VERDICT_CHECKSUM),
                              class_code=CLASS_UDP, queue=QUEUE_UDP)
    words[IPV4_OTHER] = control_word(csum_ip=True,
                                     rule=(EOF_IP_OK, EOF_IP_OK, VERDICT_IPV4, VERDICT_CHECKSUM),
                                     class_code=CLASS_IPV4, queue=QUEUE_IPV4)
    words[NON_IP] = control_word(rule=(EOF_MATCH_HIT, EOF_MATCH_HIT, VERDICT_NON_IP,
                                       VERDICT_UNKNOWN_STATION),
                                 class_code=CLASS_NON_IP)

    # idle loop
    words[IDLE] = control_word()
    return words


def branches():
    """Branch entries as (address, target, mask, value), lowest entry first."""
    tcp_mask = FLAG_IP_TCP | FLAG_IP_OPTIONS | FLAG_IP_FRAGMENT
    udp_mask = FLAG_IP_UDP | FLAG_IP_OPTIONS | FLAG_IP_FRAGMENT
    return [
        # untagged frames, choosing word 10
        (START + 9, TCP, FLAG_VLAN | tcp_mask, FLAG_IP_TCP),
        (START + 9, UDP, FLAG_VLAN | udp_mask, FLAG_IP_UDP),
        (START + 9, IPV4_OTHER, FLAG_VLAN | FLAG_ET_IPV4, FLAG_ET_IPV4),
        (START + 9, NON_IP, FLAG_VLAN, 0),

        # tagged frames, choosing word 11
        (TAGGED_WORD10, TCP, tcp_mask, FLAG_IP_TCP),
        (TAGGED_WORD10, UDP, udp_mask, FLAG_IP_UDP),
        (TAGGED_WORD10, IPV4_OTHER, FLAG_ET_IPV4, FLAG_ET_IPV4),
        (TAGGED_WORD10, NON_IP, 0, 0),

        # class words to the idle loop
        (TCP, IDLE, 0, 0),
        (UDP, IDLE, 0, 0),
        (IPV4_OTHER, IDLE, 0, 0),
        (IDLE, IDLE, 0, 0),
    ]


def load(setup):
    """Add the program, its branch table and its fields to a setup."""
    for address, word in sorted(microcode().items()):
        setup.microcode(address, word)
    for index, (offset, length, after_vlan) in enumerate(FIELDS):
        setup.field(index, offset, length, after_vlan)
    for entry, (address, target, mask, value) in enumerate(branches()):
        setup.branch(entry, address, target, mask, value)
    setup.run(START)
