"""Link packets: building them, and the model of the stream parser and chunk dealer."""

from dataclasses import dataclass, field

from params import CONFIG_WORDS, PARAMETER_WORDS, PanelConfig, ParameterSet, ceil_div
from slice_decoder import KIND_FIRST_LINE, KIND_LINE, KIND_PARAMETERS

TYPE_PARAMETERS = 1
TYPE_CONFIG = 2
TYPE_CHUNK = 3

MAX_CHUNK_WORDS = 255


def header(packet_type, count, slice_index=0, first=0):
    return ((packet_type & 0xF) << 60) | ((slice_index & 3) << 56) | ((first & 1) << 48) | (count & 0xFFFF)


def packet(packet_type, payload, slice_index=0, first=0, count=None, keep=None, extra=()):
    """Link words (last, data) of one packet.

    count overrides the header's count, keep cuts the packet to that many
    link words (header included) and extra appends link words before the end.
    """
    if count is None:
        count = len(payload)
    words = [header(packet_type, count, slice_index, first)]
    for index in range(0, len(payload), 2):
        low = payload[index]
        high = payload[index + 1] if index + 1 < len(payload) else 0
        words.append((high << 32) | low)
    words += list(extra)
    if keep is not None:
        words = words[:keep]
    return [(1 if index == len(words) - 1 else 0, word) for index, word in enumerate(words)]


def parameter_packet(params, **options):
    return packet(TYPE_PARAMETERS, params.to_words(), **options)


def config_packet(config, **options):
    return packet(TYPE_CONFIG, config.to_words(), **options)


def chunk_packet(words, slice_index, first, **options):
    return packet(TYPE_CHUNK, words, slice_index=slice_index, first=first, **options)


@dataclass
class FrameBinding:
    link_index: int
    params: ParameterSet
    config: PanelConfig


@dataclass
class ParseResult:
    items: list
    frames: list
    malformed: list = field(default_factory=list)


def parse_link(link_words, taps=4):
    """Split the link stream into the items of each slice and the frame bindings.

    A parameter set or configuration counts only when its packet is whole and
    well formed. A chunk is dealt as far as it was received, and a truncated
    chunk without any payload word is not dealt at all.
    """
    params = ParameterSet()
    config = PanelConfig.reset(taps)
    items = [[] for _ in range(4)]
    frames = []
    malformed = []
    frame_first_packet = None
    index = 0
    total = len(link_words)

    while index < total:
        end = index
        while end < total - 1 and not link_words[end][0]:
            end += 1
        head = link_words[index][1]
        payload_words = []
        for _, data in link_words[index + 1:end + 1]:
            payload_words += [data & 0xFFFFFFFF, data >> 32]
        start = index
        index = end + 1

        packet_type = (head >> 60) & 0xF
        count = head & 0xFFFF
        slice_index = (head >> 56) & 3
        first = (head >> 48) & 1

        if packet_type == TYPE_PARAMETERS:
            count_ok = count == PARAMETER_WORDS
        elif packet_type == TYPE_CONFIG:
            count_ok = count == CONFIG_WORDS
        elif packet_type == TYPE_CHUNK:
            count_ok = 1 <= count <= MAX_CHUNK_WORDS
        else:
            malformed.append((start, "type"))
            continue
        if not count_ok:
            malformed.append((start, "count"))
            continue

        needed = ceil_div(count, 2)
        received = end - start
        whole = received == needed
        if received < needed:
            malformed.append((start, "truncated"))
        elif received > needed:
            malformed.append((start, "too long"))
            payload_words = payload_words[:count]
        else:
            payload_words = payload_words[:count]

        if packet_type == TYPE_CHUNK:
            if not payload_words:
                continue
            kind = KIND_FIRST_LINE if first else KIND_LINE
            items[slice_index].append((kind, payload_words))
            if slice_index == 0 and first:
                link_index = start if frame_first_packet is None else frame_first_packet
                frames.append(FrameBinding(link_index, params, config))
                frame_first_packet = None
            continue
        if not whole:
            continue
        if frame_first_packet is None:
            frame_first_packet = start
        if packet_type == TYPE_PARAMETERS:
            for slice_items in items:
                slice_items.append((KIND_PARAMETERS, list(payload_words)))
            candidate = ParameterSet.from_words(payload_words)
            if candidate.is_valid():
                params = candidate
        else:
            config = PanelConfig.from_words(payload_words)

    return ParseResult(items, frames, malformed)
