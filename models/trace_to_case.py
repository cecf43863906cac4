#!/usr/bin/env python3
"""Turn a rumur counterexample (full trace) into a host-port test case."""

import argparse
import re
import sys

HEADER = re.compile(r'^(Startstate \d+|Rule "(?P<rule>[^"]+)"(?P<params>.*)) fired\.$')
PARAMETER = re.compile(r'(\w+): (\w+)')
SEQUENCE_BASE = 65534


class TraceError(Exception):
    pass


def parse(lines):
    violation = None
    steps = []
    state = None
    rule = None
    in_trace = False
    for number, raw in enumerate(lines, 1):
        line = raw.rstrip('\n')
        if line.startswith('The following is the error trace for the error:'):
            in_trace = True
            continue
        match = re.match(r'^\s*liveness property "([^"]+)" violated:', line)
        if match:
            violation = f'liveness "{match.group(1)}"'
            in_trace = True
            continue
        if not in_trace:
            continue
        if line.startswith('End of the error trace') or line.startswith('====='):
            break
        if violation is None and line.strip():
            violation = re.sub(r'^Assertion failed: \S+: ', '', line.strip())
            continue
        match = HEADER.match(line)
        if match:
            if match.group('rule'):
                rule = (match.group('rule'), dict(PARAMETER.findall(match.group('params'))))
            else:
                rule = ('startstate', {})
            state = {}
            continue
        if line.startswith('----------'):
            if rule is None:
                raise TraceError(f'line {number}: state without a rule')
            steps.append((rule[0], rule[1], state))
            rule = None
            continue
        if rule is not None and ':' in line:
            name, _, value = line.rpartition(':')
            state[name.strip()] = value.strip()
            continue
        if line.strip():
            raise TraceError(f'line {number}: unparsed line: {line}')
    if violation is None or not steps:
        raise TraceError('no counterexample in the log')
    if steps[0][0] != 'startstate':
        raise TraceError('trace does not begin with the start state')
    return violation, steps


def signed_offset(difference, modulus):
    difference %= modulus
    return difference - modulus if difference > modulus // 2 else difference


def command_fields(fields, prefix):
    text = f'opcode={fields[prefix + "opcode"]}'
    if fields.get(prefix + 'bank', 'Undefined') != 'Undefined':
        text += f' bank={fields[prefix + "bank"]}'
    if fields.get(prefix + 'value', 'Undefined') != 'Undefined':
        text += f' value={int(fields[prefix + "value"] == "true")}'
    return text


def defined(state, channel, slot):
    return state.get(f'{channel}[{slot}].session', 'Undefined') != 'Undefined'


def channel_slots(state, channel):
    return sorted({re.match(rf'^{channel}\[(\w+)\]', name).group(1)
                   for name in state if name.startswith(channel + '[')})


def command_protocol(steps, modulus, lifetime):
    events = []
    ids = {'requests': {}, 'responses': {}}
    counters = {'requests': 0, 'responses': 0}
    letters = {'requests': 'R', 'responses': 'A'}
    sent_before_reset = set()
    host_sequence = SEQUENCE_BASE
    host_model = int(steps[0][2]['host.sequence'])

    def new_id(channel):
        counters[channel] += 1
        return f'{letters[channel]}{counters[channel]}'

    def expire(channel, slot):
        events.append(f'expire {ids[channel].pop(slot)}')

    for (_, _, before), (rule, params, after) in zip(steps, steps[1:]):
        if rule in ('host sends a new command', 'host retransmits'):
            free = []
            for slot in channel_slots(before, 'requests'):
                if not defined(before, 'requests', slot):
                    free.append(slot)
                elif (rule == 'host sends a new command'
                      and int(before[f'requests[{slot}].age']) == lifetime - 1):
                    expire('requests', slot)
                    free.append(slot)
            if rule == 'host sends a new command':
                for slot in channel_slots(before, 'responses'):
                    if (defined(before, 'responses', slot)
                            and int(before[f'responses[{slot}].age']) == lifetime - 1):
                        expire('responses', slot)
                host_sequence = (host_sequence + 1) % 65536
                host_model = int(after['host.sequence'])
            request = new_id('requests')
            events.append(f'send {request} session={after["host.session"]} '
                          f'sequence={host_sequence} '
                          f'{command_fields(after, "host.command.")}')
            filled = [slot for slot in free if defined(after, 'requests', slot)]
            if filled:
                ids['requests'][filled[0]] = request
            else:
                events.append(f'lose {request}')

        elif rule in ('network loses a request', 'network loses a response'):
            channel = 'requests' if 'request' in rule else 'responses'
            events.append(f'lose {ids[channel].pop(params["i"])}')

        elif rule in ('network duplicates a request', 'network duplicates a response'):
            channel = 'requests' if 'request' in rule else 'responses'
            original = ids[channel][params['i']]
            copy = new_id(channel)
            ids[channel][params['j']] = copy
            events.append(f'duplicate {copy} of={original}')
            if original in sent_before_reset:
                sent_before_reset.add(copy)

        elif rule == 'host port receives a request':
            request = ids['requests'].pop(params['i'])
            note = ' sent_before_reset' if request in sent_before_reset else ''
            filled = [slot for slot in channel_slots(after, 'responses')
                      if defined(after, 'responses', slot)
                      and not defined(before, 'responses', slot)]
            if filled:
                response = new_id('responses')
                ids['responses'][filled[0]] = response
                events.append(f'deliver {request} response={response}{note}')
            else:
                events.append(f'deliver {request} response=lost{note}')

        elif rule == 'host receives a response':
            events.append(f'receive {ids["responses"].pop(params["i"])}')

        elif rule == 'host port resets':
            events.append('port_reset')
            for slot in channel_slots(before, 'requests'):
                if defined(before, 'requests', slot) and not defined(after, 'requests', slot):
                    expire('requests', slot)
            sent_before_reset.update(ids['requests'].values())

        elif rule == 'host restarts with a fresh session':
            restart_model = int(params['sequence'])
            host_sequence = (host_sequence
                             + signed_offset(restart_model - host_model, modulus)) % 65536
            host_model = restart_model
            events.append(f'host_restart session={params["session"]} '
                          f'first_sequence={(host_sequence + 1) % 65536}')
            for channel in ('requests', 'responses'):
                for slot in channel_slots(before, channel):
                    if defined(before, channel, slot) and not defined(after, channel, slot):
                        expire(channel, slot)

        else:
            raise TraceError(f'no event for rule "{rule}"')
    return events


def bank_activation(steps):
    events = []
    for rule, params, after in steps[1:]:
        if rule == 'host port starts a command':
            text = f'command opcode={params["opcode"]} bank={params["bank"]}'
            if params['opcode'] == 'WeightWrite':
                text += f' value={int(params["value"] == "true")}'
            events.append(text)
        elif rule == 'ethernet clock':
            events.append('ethernet_clock')
        elif rule == 'array clock':
            events.append('array_clock frame_boundary' if params['boundary'] == 'true'
                          else 'array_clock')
        elif rule in ('ethernet reset asserted', 'ethernet reset released',
                      'array reset asserted', 'array reset released'):
            domain, _, action = rule.split()
            events.append(f'{domain}_reset {"assert" if action == "asserted" else "release"}')
        else:
            raise TraceError(f'no event for rule "{rule}"')
    return events


def beam_switching(steps, frame_count):
    events = []
    epoch = 1
    epochs = {steps[0][2]['epoch']: epoch}
    frame = -1
    epoch_set = True

    def unwrap(value):
        current = frame % frame_count
        return frame + signed_offset(int(value) - current, frame_count)

    for (_, _, before), (rule, params, after) in zip(steps, steps[1:]):
        state = dict(before)
        state.update(after)
        if rule == 'host starts a schedule':
            total = int(params['total'])
            frames = ','.join(str(unwrap(state[f'command.entries[{i}].frame'])) for i in range(total))
            banks = ','.join(state[f'command.entries[{i}].bank'] for i in range(total))
            named = epochs.get(state['command.epoch'], 'stale')
            events.append(f'command opcode=Schedule epoch={named} frames={frames} settings={banks}')
        elif rule == 'host starts a command':
            text = f'command opcode={params["opcode"]}'
            if params['opcode'] in ('Activate', 'WeightWrite'):
                text += f' bank={params["bank"]}'
            elif params['opcode'] == 'PointingWrite':
                text += f' pointing={params["value"]}'
            events.append(text)
        elif rule == 'host port takes the answer':
            text = f'answer opcode={before["answer.opcode"]} result={before["answer.result"]}'
            if before['answer.opcode'] == 'Schedule':
                text += f' accepted={before["answer.accepted"]} reason={before["answer.reason"]}'
            events.append(text)
        elif rule == 'host retransmits':
            events.append('retransmit')
        elif rule == 'host port reset':
            events.append('port_reset')
        elif rule == 'array reset':
            events.append('array_reset')
            epoch_set = False
        elif rule == 'sync starts a new epoch':
            epoch += 1
            epochs[after['epoch']] = epoch
            frame = -1
            epoch_set = True
            events.append(f'sync new_epoch={epoch}')
        elif rule == 'array clock':
            if params['event'] == 'Boundary':
                frame += 1
                events.append(f'array_clock frame_boundary frame={frame}')
            elif params['event'] == 'Compare':
                events.append(f'array_clock compare frame={frame}')
            else:
                events.append('array_clock')
        else:
            raise TraceError(f'no event for rule "{rule}"')
        if not epoch_set and rule == 'array clock' and params['event'] != 'Plain':
            raise TraceError('frame event without an epoch')
    return events


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('log')
    parser.add_argument('--model', required=True, choices=['command_protocol', 'bank_activation', 'beam_switching'])
    parser.add_argument('--mutant', required=True)
    parser.add_argument('--switch', required=True, help='CONSTANT=VALUE')
    parser.add_argument('--source', required=True, help='the Murphi file that was checked')
    parser.add_argument('--scope', required=True, choices=['port', 'host'])
    arguments = parser.parse_args()

    try:
        with open(arguments.source) as source:
            constants = dict(re.findall(r'^\s*(\w+): (\d+);', source.read(), re.MULTILINE))
        with open(arguments.log) as log:
            violation, steps = parse(log)
        if arguments.model == 'command_protocol':
            events = command_protocol(steps, int(constants['SequenceCount']),
                                      int(constants['MessageLifetime']))
        elif arguments.model == 'bank_activation':
            events = bank_activation(steps)
        else:
            events = beam_switching(steps, int(constants['FrameCount']))
    except (OSError, KeyError, TraceError) as error:
        sys.exit(f'{arguments.log}: {error}')

    constant, _, value = arguments.switch.partition('=')
    print(f'# generated by models/trace_to_case.py from the counterexample of '
          f'{arguments.model}.m with {constant} set to {value}')
    print(f'model {arguments.model}')
    print(f'mutant {arguments.mutant} {arguments.switch}')
    print(f'violation {violation}')
    print(f'scope {arguments.scope}')
    for event in events:
        print(event)
    print('end')


if __name__ == '__main__':
    main()
