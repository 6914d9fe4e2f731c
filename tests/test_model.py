import random
import re
import sys
import traceback
from functools import lru_cache
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'model'))

import gen_cases  # noqa: E402
from gen_cases import LinkSource, data_frame, ramp, random_frames  # noqa: E402
from laf_model import (DELAY_MAX, DELAY_MIN, DELAY_RESET, LOOPBACK_FRAME, MARKER_BIT,  # noqa: E402
                       STATUS_FAILED, STATUS_NO_DATA, STATUS_TEST, STATUS_VALID,
                       THRESHOLD_RESET, LafModel, Link, frame_status, read_package)

PREAMBLE = 24
TRAINING_FRAME = 0xAA


def link_cfg(link):
    return 0x800 + 8 * link


def simulate(sources, cycles, links=None, delays=None, strobe=None, writes=None, cal_start=(),
             watch=None, release=0):
    links = links or len(sources)
    model = LafModel(links_per_partition=links, partitions=1)
    strobe = strobe or (lambda cycle: cycle % 4 == 0)
    writes = dict(writes or {})
    if delays:
        configuration = [(link_cfg(link), delay) for link, delay in enumerate(delays)]
        writes.setdefault(release + 2, []).extend(configuration)
    words = [[source.word(cycle) for cycle in range(cycles)] for source in sources]
    idle = [0] * links
    maps = {}
    for cycle in range(min(release, 0) - 2, cycles):
        for address, data in writes.get(cycle, ()):
            assert model.write(address, data)
        pins = {'core_rst_n': int(cycle >= release),
                'bx_strobe': int(cycle >= release and strobe(cycle)),
                'cal_start': int(cycle in cal_start), 'phy_words': list(idle)}
        if cycle >= 0:
            for link, link_words in enumerate(words):
                pins['phy_words'][link] = link_words[cycle]
        outputs = model.step(pins)
        if outputs['map_strobe']:
            maps[cycle] = (outputs['map_status'], outputs['map_bits'], outputs['cal_trigger'])
        if watch:
            watch(cycle, model, outputs)
    return model, maps


def trained_frames(rng, count, hit_rate=0.3):
    return [TRAINING_FRAME] * PREAMBLE + random_frames(rng, count - PREAMBLE, hit_rate)


def frame_tag(source, index):
    return source.last_sample(index) // 32


def test_package_constants():
    package = read_package()
    assert package['DELAY_MIN'] == DELAY_MIN
    assert package['DELAY_MAX'] == DELAY_MAX
    assert package['DELAY_RESET'] == DELAY_RESET
    assert package['THRESHOLD_RESET'] == THRESHOLD_RESET
    assert package['MARKER_BIT'] == MARKER_BIT
    assert package['TEST_PATTERN'] == LOOPBACK_FRAME & 0x3F
    assert package['STATUS_NO_DATA'] == STATUS_NO_DATA
    assert package['STATUS_VALID'] == STATUS_VALID
    assert package['STATUS_TEST'] == STATUS_TEST
    assert package['STATUS_FAILED'] == STATUS_FAILED


def test_slot_schedule_never_reads_a_word_being_written():
    rng = random.Random(1)
    for links in range(24, 33):
        model = LafModel(links_per_partition=links, partitions=1)
        stores = model.partitions[0].stores
        for store in stores:
            store.trace = []
        cycles = 640
        for cycle in range(-2, cycles):
            if cycle >= 0 and cycle % 37 == 0:
                for link in range(links):
                    model.write(link_cfg(link), rng.randint(DELAY_MIN, DELAY_MAX))
            model.step({'core_rst_n': int(cycle >= 0), 'bx_strobe': int(cycle % 4 == 0)})
        for store in stores:
            assert store.collisions == 0
            clashes = [index for index, (write, read) in enumerate(store.trace)
                       if write is not None and write == read]
            assert not clashes, f'{links} links: read and write of one word at {clashes[:4]}'

            # every link once per 16 cycles on each port
            steady = store.trace[32:32 + 16 * 32]
            for port in range(2):
                for start in range(0, len(steady), 16):
                    owners = [address // 16 for address in
                              (entry[port] for entry in steady[start:start + 16])
                              if address is not None]
                    assert sorted(owners) == list(range(len(store.links)))


@lru_cache(maxsize=None)
def latency_runs():
    runs = []
    for run in range(2):
        # every delay from 16 to 56, and every delay residue in every link group
        delays = [DELAY_MIN + (2 * link + 18 * run) % 41 for link in range(32)]
        rng = random.Random(10 + run)
        sources = [LinkSource(trained_frames(rng, 200), (5 * j + 3 * run) % 32 + 0.5)
                   for j in range(32)]
        model, maps = simulate(sources, 4 * 150, delays=delays)
        runs.append((sources, delays, maps))
    return runs


def test_every_frame_reaches_the_map_after_exactly_its_delay():
    for sources, delays, maps in latency_runs():
        for link, (source, delay) in enumerate(zip(sources, delays)):
            expected = {}
            for index in range(PREAMBLE, len(source.frames)):
                expected[frame_tag(source, index) + delay] = source.frames[index]
            checked = 0
            for cycle, (status, bits, _) in maps.items():
                crossing = cycle // 4
                assert cycle % 4 == 3
                if status[link] == STATUS_VALID:
                    assert bits[link] == expected[crossing] & 0x3F, (link, delay, crossing)
                # fill, lock and delay all settled
                if crossing >= max(64, PREAMBLE + 36 + delay):
                    assert status[link] == STATUS_VALID, (link, delay, crossing, status[link])
                    checked += 1
            assert checked >= 150 - max(64, PREAMBLE + 36 + delay) - 1


def test_loopback_frame_is_the_only_test_pattern():
    for frame in range(256):
        status = frame_status(frame)
        assert (status == STATUS_TEST) == (frame == LOOPBACK_FRAME)
        if (frame >> MARKER_BIT) & 1:
            assert status != STATUS_TEST
    for sources, delays, maps in latency_runs():
        assert all(STATUS_TEST not in status for status, _, _ in maps.values())


def test_loopback_frame_is_accepted_only_when_locked():
    rng = random.Random(3)
    delay = 20
    hunting = [LOOPBACK_FRAME] * 120
    data = random_frames(rng, 100, 0.3)
    loopback_indices = set(range(150, 215, 16))
    for index in loopback_indices:
        data[index - 120] = LOOPBACK_FRAME
    source = LinkSource(hunting + data, 11.5)
    locked_cycles = []

    def watch(cycle, model, outputs):
        if model.links[0].locked:
            locked_cycles.append(cycle)

    model, maps = simulate([source], 4 * 230, links=2, delays=[delay, delay], watch=watch,
                           release=40)
    first_lock = locked_cycles[0]
    assert first_lock > 4 * 120
    seen = set()
    for cycle, (status, bits, _) in maps.items():
        crossing = cycle // 4
        if status[0] == STATUS_TEST:
            assert bits[0] == 0
            seen.add(crossing)
    expected = {frame_tag(source, index) + delay for index in loopback_indices}
    assert seen == {crossing for crossing in expected if crossing <= 229}
    assert min(seen) > first_lock // 4


def test_stuck_bit_never_locks_at_a_wrong_offset():
    rng = random.Random(4)
    sources = []
    for bit in range(6):
        for phase in (2.5, 17.0):
            jitter = 0.3 if phase == 17.0 else 0.0
            sources.append(LinkSource([data_frame(1 << bit)] * 200, phase + bit, jitter=jitter,
                                      seed=bit))
            frames = [data_frame((1 << bit) | (rng.getrandbits(6) & rng.getrandbits(6)))
                      for _ in range(200)]
            sources.append(LinkSource(frames, int(phase) + 3 * bit + 0.5))
    for value in range(64):
        constant = data_frame(value)
        sources.append(LinkSource([constant] * 200, (7 * value) % 32 + 0.5))

    locked = set()

    def watch(cycle, model, outputs):
        for link, model_link in enumerate(model.links):
            if model_link.locked:
                locked.add(link)

    # the streams run before reset is released, because a stream that starts inside a hunt
    # round can leave a single wrong candidate
    for first in range(0, len(sources), 32):
        group = sources[first:first + 32]
        locked.clear()
        model, maps = simulate(group, 4 * 190, delays=[DELAY_MIN] * len(group), watch=watch,
                               release=160)
        for link, source in enumerate(group):
            by_crossing = {frame_tag(source, n) + DELAY_MIN: n for n in range(len(source.frames))}
            hits = bin(source.frames[0] & 0x3F).count('1')
            if len(set(source.frames)) == 1 and hits == 1:
                assert link not in locked, f'constant frame {source.frames[0]:#x} locked'
            for cycle, (status, bits, _) in maps.items():
                if status[link] == STATUS_VALID:
                    index = by_crossing[cycle // 4]
                    assert bits[link] == source.frames[index] & 0x3F, (first + link, cycle)
        random_links = [link for link, source in enumerate(group) if len(set(source.frames)) > 1]
        assert all(link in locked for link in random_links)


def test_retiming_keeps_no_data_for_a_missing_frame_and_the_later_of_two():
    link = Link(5)
    first = STATUS_VALID << 6 | 0x11
    second = STATUS_VALID << 6 | 0x22
    for tag, byte in ((20, first), (20, second), (22, first)):
        link.frame = (tag, byte)
        link.retime()
    link.frame = None
    for tag in (20, 21, 22):
        link.commit(tag)
    packed = [link.pack[(tag - link.group) & 3] for tag in (20, 21, 22)]
    assert packed == [second, 0, first]


@lru_cache(maxsize=None)
def drift_run():
    start = 90
    per_sample = 16
    amount = 22
    crossings = start + per_sample * amount + 70
    frames = [data_frame(index % 64) for index in range(crossings + 4)]
    sources = [
        LinkSource(frames, 8.5, ramp(32 * start, 32 * (start + per_sample * amount), amount)),
        LinkSource(frames, 24.5, ramp(32 * start, 32 * (start + per_sample * amount), -amount)),
    ]
    emitted = ([], [])

    def watch(cycle, model, outputs):
        for link in range(2):
            frame = model.links[link].frame
            if frame is not None:
                emitted[link].append((cycle, frame))

    model, maps = simulate(sources, 4 * crossings, watch=watch)
    return sources, maps, emitted


def frame_number(content, near):
    return near + ((content - near + 32) % 64) - 32


def tagged_frames(link):
    sources, maps, emitted = drift_run()
    tags = []
    for cycle, (tag, byte) in emitted[link]:
        number = frame_number(byte & 0x3F, cycle // 4 - 1)
        tags.append((number, tag, sources[link].offset(sources[link].last_sample(number))))
    return tags


def test_tag_rule_through_drift():
    for link, direction in ((0, 1), (1, -1)):
        tags = tagged_frames(link)
        offsets = {(number - tag) % 64 for number, tag, _ in tags[5:]}
        assert len(offsets) == 2, offsets
        source = drift_run()[0][link]
        before = [(number - tag) % 64 for number, tag, offset in tags[5:]
                  if abs(offset - source.phase) <= 16]
        after = [(number - tag) % 64 for number, tag, offset in tags[5:]
                 if abs(offset - source.phase) >= 18]
        assert len(set(before)) == 1 and len(set(after)) == 1
        assert (before[0] - after[0]) % 64 == (1 if direction == 1 else 63)


def test_drift_gives_one_empty_crossing_or_one_double():
    sources, maps, emitted = drift_run()
    for link, direction in ((0, 1), (1, -1)):
        tags = tagged_frames(link)
        shown = {}
        for cycle, (status, bits, _) in maps.items():
            if cycle // 4 >= 80:
                shown[cycle // 4] = (status[link], bits[link])
        assert all(status in (STATUS_VALID, STATUS_NO_DATA) for status, _ in shown.values())
        empty = [crossing for crossing, (status, _) in shown.items() if status == STATUS_NO_DATA]

        # frames shown in order, with a gap where a frame was replaced
        previous = None
        skipped = []
        for crossing in sorted(shown):
            status, bits = shown[crossing]
            if status != STATUS_VALID:
                continue
            number = frame_number(bits, crossing - DELAY_RESET - 1)
            if previous is not None and number != previous + 1:
                skipped.append(number)
            previous = number

        if direction == 1:
            assert len(empty) == 1 and not skipped, (empty, skipped)
            gaps = [(tag + 1) % 64 for (_, tag, _), (_, next_tag, _) in zip(tags, tags[1:])
                    if (next_tag - tag) % 64 == 2]
            # core_rst_n rises in pin crossing 0, which is partition crossing 1
            assert gaps == [(empty[0] + 1 - DELAY_RESET) % 64], (gaps, empty)
        else:
            assert not empty and len(skipped) == 1, (empty, skipped)
            doubles = [(number, next_number) for (number, tag, _), (next_number, next_tag, _)
                       in zip(tags, tags[1:]) if tag == next_tag]
            assert len(doubles) == 1 and doubles[0][1] == skipped[0], (doubles, skipped)


def test_fill_after_start_up_and_after_rephase():
    rng = random.Random(6)
    sources = [LinkSource(trained_frames(rng, 300), (9 * j) % 32 + 0.5) for j in range(4)]
    late = 4 * 150

    def strobe(cycle):
        return cycle % 4 == 0 if cycle < late else cycle % 4 == 1

    model, maps = simulate(sources, 4 * 300, delays=[DELAY_MIN] * 4, strobe=strobe)
    events = sorted(maps.items())
    first_data = [index for index, (cycle, (status, _, _)) in enumerate(events)
                  if STATUS_VALID in status][0]
    assert first_data == 64
    assert all(set(status) == {STATUS_VALID} for _, (status, _, _) in events[64:149])

    rephased = [index for index, (cycle, _) in enumerate(events) if cycle == late + 1 + 3]
    assert len(rephased) == 1
    start = rephased[0]
    for index in range(start, start + 65):
        status, bits, _ = events[index][1]
        assert set(status) == {STATUS_NO_DATA} and set(bits) == {0}, index - start
    assert set(events[start + 65][1][0]) == {STATUS_VALID}
    assert model.read(0x008) & 2


def test_delay_write_shows_only_the_frame_due():
    rng = random.Random(7)
    links = 8
    sources = [LinkSource([data_frame(n % 64) for n in range(420)], (11 * j) % 32 + 0.5)
               for j in range(links)]
    changes = [(100, 20), (140, 23), (180, 56), (240, 16), (300, 44), (340, 19)]
    writes = {}
    for crossing, delay in changes:
        writes[4 * crossing + rng.randrange(4)] = [(link_cfg(link), delay + (link % 2))
                                                   for link in range(links)]
    model, maps = simulate(sources, 4 * 400, delays=[DELAY_RESET] * links, writes=writes)
    for link in range(links):
        offset = None
        blank = 0
        valid = 0
        for cycle, (status, bits, _) in sorted(maps.items()):
            crossing = cycle // 4
            if crossing < 90:
                continue
            delay = DELAY_RESET
            settled = True
            for start, value in changes:
                if crossing >= start:
                    delay = min(value + (link % 2), DELAY_MAX)
                if start <= crossing <= start + 1:
                    settled = False
            if status[link] == STATUS_VALID:
                number = frame_number(bits[link], crossing - 40)
                if settled:
                    if offset is None:
                        offset = number - crossing + delay
                    assert number == crossing - delay + offset, (link, crossing, number)
                    valid += 1
                blank = 0
            else:
                blank += 1
                assert blank <= 8, (link, crossing)
        assert valid > 200


def test_calibration_counts_round_trip_plus_delay():
    rng = random.Random(8)
    delays = [16, 17, 30, 45]
    round_trips = [3, 9, 4, 12]
    start_cycle = 4 * 140 + 1
    trigger_crossing = 141
    sources = []
    for link in range(4):
        frames = trained_frames(rng, 260)
        source = LinkSource(frames, (13 * link) % 32 + 0.5)
        for index in range(len(frames)):
            if frame_tag(source, index) == trigger_crossing + round_trips[link]:
                frames[index] = LOOPBACK_FRAME
        sources.append(source)
    model, maps = simulate(sources, 4 * 250, delays=delays, cal_start=(start_cycle,))
    triggers = [cycle for cycle, (_, _, trigger) in maps.items() if trigger]
    assert triggers == [4 * trigger_crossing + 3]
    arrival = model.read(0x200)
    assert [(arrival >> 8 * link) & 0xFF for link in range(4)] == [
        trip + delay for trip, delay in zip(round_trips, delays)]
    assert model.read(0x008) & 1 == 0


@lru_cache(maxsize=None)
def case():
    return gen_cases.build_case()


def test_case_files_are_current():
    built = case()
    assert gen_cases.CASE_IN.read_text() == gen_cases.file_text(built['in_lines'])
    assert gen_cases.CASE_OUT.read_text() == gen_cases.file_text(built['out_lines'])
    assert len(built['in_lines'][0]) == 65 and len(built['out_lines'][0]) == 64


def test_case_map_follows_its_sources():
    built = case()
    rephase = gen_cases.EXTRA_STROBE // 4 + 1
    for link, source in enumerate(built['sources']):
        by_crossing = {}
        for index in range(len(source.frames)):
            shown = frame_tag(source, index) + gen_cases.CASE_DELAY
            by_crossing.setdefault(shown, []).append(index)
        latencies = None
        masks = [crossing for kind, crossing in built['events'][link] if kind == 'mask']
        locks = [crossing for kind, crossing in built['events'][link] if kind == 'lock']
        for crossing in range(built['first_checked'], gen_cases.CYCLES // 4):
            if crossing in built['hidden'][link]:
                continue
            masked = masks and crossing > masks[0] + gen_cases.CASE_DELAY
            status = built['maps'][crossing][0][link]
            bits = built['maps'][crossing][1][link]
            hunting = not locks or crossing < locks[0] + gen_cases.CASE_DELAY
            if crossing >= rephase or hunting:
                assert (status, bits) == (STATUS_NO_DATA, 0), (link, crossing)
                continue
            if masked:
                assert (status, bits) == (STATUS_FAILED, 0), (link, crossing)
                continue
            candidates = [index for near in (crossing - 1, crossing, crossing + 1)
                          for index in by_crossing.get(near, ())]
            matches = {crossing - index for index in candidates
                       if frame_status(source.frames[index]) == status
                       and (status != STATUS_VALID or source.frames[index] & 0x3F == bits)}
            latencies = matches if latencies is None else latencies & matches
            assert latencies, f'link {link} does not keep one latency at crossing {crossing}'



def test_lock_case_files_are_current_and_show_every_first_locked_frame():
    built = gen_cases.build_lock_case()
    assert gen_cases.LOCK_IN.read_text() == gen_cases.file_text(built['in_lines'])
    assert gen_cases.LOCK_OUT.read_text() == gen_cases.file_text(built['out_lines'])
    links = len(built['notes'])
    assert len(built['in_lines'][0]) == 2 * links + 1 and len(built['out_lines'][0]) == 2 * links
    assert built['late_shown'] == list(range(links))


def test_slip_case_files_are_current_and_show_every_first_locked_frame():
    built = gen_cases.build_lock_case(gen_cases.slip_sources, gen_cases.SEED + 2)
    assert gen_cases.SLIP_IN.read_text() == gen_cases.file_text(built['in_lines'])
    assert gen_cases.SLIP_OUT.read_text() == gen_cases.file_text(built['out_lines'])
    assert built['late_shown'] == list(range(len(built['notes'])))


def test_slip_case_locks_in_a_three_bit_cycle_with_its_frame_on_the_last_bit():
    rng = random.Random(gen_cases.PARTITION_SEED + 4)
    frames = random_frames(rng, gen_cases.LOCK_CYCLES // 4 + 4, 0.1)
    frames[:40] = [0] * 40
    steady = LinkSource(frames, 21.5)
    assert [lock[1:] for lock in gen_cases.lock_bits(steady, gen_cases.LOCK_CYCLES, 0)] == [(2, None)]
    sources, notes = gen_cases.slip_sources(2, gen_cases.RESET_CYCLE, gen_cases.SEED + 2)
    for source in sources:
        assert [lock[1:] for lock in gen_cases.lock_bits(source, gen_cases.LOCK_CYCLES, gen_cases.RESET_CYCLE)] == [(3, 2)]


@lru_cache(maxsize=None)
def hunt_case():
    return gen_cases.build_lock_case(gen_cases.hunt_sources, gen_cases.PARTITION_SEED + 5, gen_cases.hunt_strobe)


def test_hunt_case_files_are_current():
    built = hunt_case()
    assert gen_cases.HUNT_IN.read_text() == gen_cases.file_text(built['in_lines'])
    assert gen_cases.HUNT_OUT.read_text() == gen_cases.file_text(built['out_lines'])
    links = len(built['notes'])
    assert len(built['in_lines'][0]) == 2 * links + 1 and len(built['out_lines'][0]) == 2 * links


def test_hunt_case_gives_each_link_its_kind():
    built = hunt_case()
    for link, source in enumerate(built['sources']):
        record = gen_cases.hunt_record(source, gen_cases.LOCK_CYCLES, gen_cases.RESET_CYCLE, gen_cases.hunt_strobe)
        kind = (link // gen_cases.LINKS_PER_PARTITION + link) % 4
        if kind == 0:
            assert gen_cases.locks_at_crossing_end(record), link
        else:
            assert gen_cases.third_bit_error_near_lock(record, 1 << (kind - 1)), link
        assert gen_cases.shown_after_fill(record), link
        assert gen_cases.locks_once(source, gen_cases.RESET_CYCLE, gen_cases.hunt_strobe), link


@lru_cache(maxsize=None)
def partition_case(name):
    return gen_cases.build_partition_case(name)


def test_partition_case_files_are_current():
    for name in gen_cases.PARTITION_CASES:
        built = partition_case(name)
        case_in, case_out = gen_cases.partition_case_paths(name)
        assert case_in.read_text() == gen_cases.file_text(built['in_lines']), name
        assert case_out.read_text() == gen_cases.file_text(built['out_lines']), name
        assert len(built['in_lines'][0]) == 49 and len(built['out_lines'][0]) == 48


def test_partition_case_covers_relock_slips_and_masking():
    counts = partition_case('partition')['counts']
    assert counts['unlock'] >= 3 and counts['mask'] == 1
    assert counts['slip_hunting'] >= 6 and counts['late_lock_shown'] >= 1


def test_lock_case_shows_every_first_locked_frame_after_the_fill():
    built = partition_case('partition_lock')
    assert built['late_shown'] == list(range(len(built['notes'])))


def test_even_case_locks_every_link_unmasked_at_threshold_1():
    built = partition_case('partition_even')
    assert built['counts']['mask'] == 0 and built['counts']['unlock'] == 0
    links = len(built['notes'])
    last = int(built['out_lines'][-1], 16)
    for link in range(links):
        assert (last >> (6 * links + 2 * link)) & 3 == STATUS_VALID, link


def test_odd_case_gives_every_link_an_odd_deciding_round():
    built = partition_case('partition_odd')
    for note in built['notes']:
        cycles = int(re.search(r'(\d+) cycles in the deciding round', note).group(1))
        assert cycles % 2 == 1, note


def test_partition_frame_outputs_load_only_after_phase_3():
    for name in gen_cases.PARTITION_CASES:
        built = partition_case(name)
        for cycle in range(1, len(built['out_lines'])):
            if built['out_lines'][cycle] != built['out_lines'][cycle - 1]:
                assert int(built['in_lines'][cycle - 1][0], 16) & 3 == 3, (name, cycle)


def test_loopback_frame_keeps_its_bits_at_the_partition():
    built = partition_case('partition')
    links = len(built['notes'])
    shown = set()
    for line in built['out_lines']:
        value = int(line, 16)
        for link in range(links):
            status = (value >> (6 * links + 2 * link)) & 3
            if status == STATUS_TEST:
                shown.add((value >> (6 * link)) & 0x3F)
    assert shown == {LOOPBACK_FRAME & 0x3F}


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith('test_') and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f'FAILED {name}')
            traceback.print_exc()
        else:
            passed += 1
            print(f'passed {name}')
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
