# Nets that cross the top's north band at given x, by interface, from a DEF and global route guides
import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--guides', required=True, help='guide file written by write_guides after global_route')
parser.add_argument('--cuts', required=True, help='x of each cut in um, comma separated')
parser.add_argument('--band-bottom', type=float, required=True, help='y of the lanes\' top edge in um')
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
components = {}
for match in re.finditer(r'- (\S+) (\S+)', text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]):
    components[match.group(1)] = match.group(2)
nets = {}
for entry in text[text.index('\nNETS'):text.index('END NETS')].split(';'):
    match = re.search(r'- (\S+)', entry)
    if match:
        nets[match.group(1)] = re.findall(r'\( (\S+) (\S+) \)', entry)

# Nets joined through buffers and inverters count as one signal
buffers = {name for name, master in components.items() if re.match(r'sg13g2_(buf|inv)_', master)}
net_of_pin = {(instance, pin): net for net, pins in nets.items() for instance, pin in pins}
lane_interfaces = {'rst_smp_n': 'reset', 'rst_d4_n': 'reset', 'scan_in': 'scan', 'scan_out': 'scan',
                   'scan_en': 'scan', 'test_mode': 'scan', 'frame_mismatch': 'frame'}
signal_of = {}
for net in nets:
    if net in signal_of:
        continue
    signal = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in signal or current not in nets:
            continue
        signal.add(current)
        for instance, pin in nets[current]:
            if instance in buffers and not instance.startswith('u_clocking'):
                pending += [net_of_pin[(instance, other)] for other in ('A', 'X', 'Y') if (instance, other) in net_of_pin]
    pins = [pin for member in signal for pin in nets[member]]
    kinds = set()
    lanes = set()
    for instance, pin in pins:
        match = re.match(r'u_lane(\d)$', instance)
        if match:
            base = re.sub(r'\[\d+\]$', '', pin)
            kinds.add(lane_interfaces.get(base, base.split('_')[0]))
            lanes.add(match.group(1))
    units_touched = sorted({instance.split('.')[0] for instance, pin in pins if '.' in instance})
    stages = [unit[-1] for unit in units_touched if unit.startswith('u_output_stage')]
    if kinds:
        label = '/'.join(sorted(kinds)) + ' of lanes ' + ''.join(sorted(lanes))
    elif 'u_space_stage' in units_touched and stages:
        label = 'space stage to output stages ' + ''.join(stages)
    else:
        label = ' and '.join(units_touched[:3]) or 'ports'
    for member in signal:
        signal_of[member] = label

guides = collections.defaultdict(list)
current = None
for line in open(arguments.guides):
    fields = line.split()
    if len(fields) == 1 and fields[0] not in '()':
        current = fields[0]
    elif len(fields) == 5:
        guides[current].append([int(value) / units for value in fields[:4]])

for cut in (float(value) for value in arguments.cuts.split(',')):
    crossing = collections.Counter()
    for net, boxes in guides.items():
        if any(box[0] < cut < box[2] and box[3] > arguments.band_bottom for box in boxes):
            crossing[signal_of.get(net, 'unnamed')] += 1
    print(f'x {cut:.1f} um: {sum(crossing.values())} nets')
    for label, count in crossing.most_common():
        print(f'  {count:5d}  {label}')
