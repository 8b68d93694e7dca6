#!/usr/bin/env python3
"""Scratch DEF for routing a metal-only change with every other wire held.

scratch: every regular net that the change left alone becomes a special net whose
shapes are its wires, so that the router can neither move nor rip them up. A touched
net whose wire reaches above the change's top layer keeps that wire: it is held too,
under a name of its own, and only a branch from its nearest old pin to its new pins is
routed. Every other touched net is routed whole.
wiring: the routed nets' wires from the scratch session, as steps for the wire encoder.
"""
import argparse
import re
import sys

VIA_LAYERS = {'Via1': ('Metal1', 'Metal2'), 'Via2': ('Metal2', 'Metal3'), 'Via3': ('Metal3', 'Metal4'),
              'Via4': ('Metal4', 'Metal5'), 'TopVia1': ('Metal5', 'TopMetal1')}
LAYER_ORDER = ['Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5', 'TopVia1',
               'TopMetal1']
HELD_SUFFIX = '__held'


def fail(message):
    sys.exit(f'held_def: {message}')


def read_lef(path):
    """Default routing widths, and the Metal2 rectangle of each Via1."""
    widths, via_metal2 = {}, {}
    layer, via, routing = None, None, False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'LAYER' and len(words) == 2 and via is None:
            layer, routing = words[1], False
        elif words[0].lower() == 'via' and len(words) >= 2 and words[1].startswith('Via'):
            via, via_layer = words[1], None
        elif via and words[0] == 'LAYER':
            via_layer = words[1].rstrip(';').strip()
        elif via and words[0] == 'RECT' and via_layer == 'Metal2' and via.startswith('Via1_'):
            via_metal2[via] = [round(float(value) * 1000) for value in words[1:5]]
        elif via and words[0] == 'END' and len(words) == 2 and words[1] == via:
            via = None
        elif layer and words[0] == 'TYPE':
            routing = words[1].rstrip(';') == 'ROUTING'
        elif layer and routing and words[0] == 'WIDTH' and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == 'END' and len(words) == 2 and words[1] == layer:
            layer = None
    if not widths or not via_metal2:
        fail(f'{path}: no routing widths or Via1 shapes')
    return widths, via_metal2


def section(text, name):
    match = re.search(rf'^{name} (\d+) ;\n(.*?)^END {name}\n', text, re.M | re.S)
    if not match:
        fail(f'no {name} section')
    return match


def statements(body):
    """Each '- name ... ;' statement of a section, with its name."""
    return [(match.group(1), match.group(0)) for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', body, re.M | re.S)]


def parts(statement):
    """A net statement's head, its '+' attributes and its wiring."""
    pieces = re.split(r'\s\+\s', statement.strip().rstrip(';').rstrip())
    wiring = [item for item in pieces[1:] if item.startswith('ROUTED ')]
    others = [item for item in pieces[1:] if not item.startswith('ROUTED ')]
    if len(wiring) > 1:
        fail(f'{pieces[0]}: more than one ROUTED')
    return pieces[0], others, wiring[0][len('ROUTED '):] if wiring else None


def via_other_layer(via, layer):
    for prefix, (lower, upper) in VIA_LAYERS.items():
        if via.startswith(prefix + '_'):
            if layer in (lower, upper):
                return upper if layer == lower else lower
            fail(f'via {via} on {layer}')
    fail(f'unknown via {via}')


def steps(name, wiring):
    """The wire as encoder steps: path, point, via and rect, with '*' resolved."""
    tokens = re.findall(r'\(|\)|[^\s()]+', wiring)
    out = [('path', tokens[0])]
    point = None
    position = 1
    while position < len(tokens):
        token = tokens[position]
        if token == 'TAPER':
            position += 1
        elif token == 'NEW':
            out.append(('path', tokens[position + 1]))
            point = None
            position += 2
        elif token == '(':
            closing = tokens.index(')', position)
            values = tokens[position + 1:closing]
            if len(values) not in (2, 3):
                fail(f'{name}: point {values}')
            x = point[0] if values[0] == '*' else int(values[0])
            y = point[1] if values[1] == '*' else int(values[1])
            point = (x, y)
            out.append(('point', x, y) + ((int(values[2]),) if len(values) == 3 else ()))
            position = closing + 1
        elif token == 'RECT':
            if tokens[position + 1] != '(' or tokens[position + 6] != ')':
                fail(f'{name}: RECT syntax')
            out.append(('rect',) + tuple(int(value) for value in tokens[position + 2:position + 6]))
            position += 7
        elif re.match(r'(Via\d|TopVia\d)_', token):
            out.append(('via', token))
            position += 1
        else:
            fail(f'{name}: unexpected token {token}')
    return out


def shapes(name, wiring, widths):
    """A regular wire as exact shapes: (layer, kind, geometry) with kind path, via or rect."""
    found = []
    layer, point = None, None
    for step in steps(name, wiring):
        if step[0] == 'path':
            layer, point = step[1], None
        elif step[0] == 'point':
            x, y = step[1], step[2]
            extension = step[3] if len(step) == 4 else None
            width = widths[layer]
            if point is not None and (x, y) != point[:2]:
                first = width // 2 if point[2] is None else point[2]
                last = width // 2 if extension is None else extension
                found.append((layer, 'path', (width, point[0], point[1], first, x, y, last)))
            point = (x, y, extension)
        elif step[0] == 'rect':
            found.append((layer, 'rect', (point[0] + step[1], point[1] + step[2], point[0] + step[3], point[1] + step[4])))
        else:
            if point is None:
                fail(f'{name}: via {step[1]} without a point')
            found.append((layer, 'via', (step[1], point[0], point[1])))
            layer = via_other_layer(step[1], layer)
    return found


def top_layer(found):
    top = 0
    for layer, kind, geometry in found:
        top = max(top, LAYER_ORDER.index(layer))
        if kind == 'via':
            top = max(top, LAYER_ORDER.index(VIA_LAYERS[re.match(r'(Via\d|TopVia\d)_', geometry[0]).group(1)][1]) - 1)
    return LAYER_ORDER[top]


def inside(x, y, box, margin=0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def overlaps(rect, box):
    return rect[0] <= box[2] and rect[2] >= box[0] and rect[1] <= box[3] and rect[3] >= box[1]


def special_text(head, found):
    routes, rects = [], []
    for layer, kind, geometry in found:
        if kind == 'path':
            width, x1, y1, e1, x2, y2, e2 = geometry
            routes.append(f'{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )')
        elif kind == 'via':
            via, x, y = geometry
            routes.append(f'{layer} 0 ( {x} {y} ) {via}')
        else:
            rects.append(f'{layer} ( {geometry[0]} {geometry[1]} ) ( {geometry[2]} {geometry[3]} )')
    out = head
    if routes:
        out += '\n      + ROUTED ' + routes[0] + ''.join('\n      NEW ' + item for item in routes[1:])
    out += ''.join(f'\n      + RECT {rect}' for rect in rects)
    return out + ' ;'


def pin_list(head):
    return re.findall(r'\( (\S+) (\S+) \)', head)


def scratch(args):
    text = open(args.def_in).read()
    widths, via_metal2 = read_lef(args.lef)
    top_allowed = LAYER_ORDER.index(args.top_layer)

    # Clock nets carry non-default rules. Their wires are drawn at the default widths
    # below, which holds only while every rule keeps those widths.
    for layer, width in re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', text):
        if widths.get(layer) != int(width):
            fail(f'a non-default rule gives {layer} the width {width}, not {widths.get(layer)}')

    touched = {}
    for line in open(args.nets):
        words = line.split()
        touched[words[1]] = words

    special = section(text, 'SPECIALNETS')
    regular = section(text, 'NETS')
    routed, held, plan = [], [], []
    held_shapes = 0
    for name, statement in statements(regular.group(2)):
        head, others, wiring = parts(statement)
        found = shapes(name, wiring, widths) if wiring else []
        plain = ' + '.join([head] + [item for item in others if not item.startswith('NONDEFAULTRULE ')])
        if name not in touched:
            held.append(special_text(plain, found))
            held_shapes += len(found)
            continue
        words = touched[name]
        if words[0] != 'gain' or LAYER_ORDER.index(top_layer(found)) <= top_allowed:
            routed.append(plain + ' ;')
            plan.append(f'whole {name}')
            continue

        # Branch from the old pin nearest to the new ones. The held copy gives up the
        # Via1 and Metal1 on that pin, so that the router can reach it, and keeps the
        # via's Metal2, so that the new via keeps its spacing from the old one.
        anchor_inst, anchor_pin = words[2], words[3]
        box = [int(value) for value in words[4:8]]
        new_pins = [tuple(item.rsplit('/', 1)) for item in words[8:]]
        pins = pin_list(head)
        if (anchor_inst, anchor_pin) not in pins or any(pin not in pins for pin in new_pins):
            fail(f'{name}: anchor or new pins not on the net')
        kept = []
        freed = 0
        for layer, kind, geometry in found:
            if kind == 'via' and geometry[0].startswith('Via1_') and inside(geometry[1], geometry[2], box):
                freed += 1
                x1, y1, x2, y2 = via_metal2[geometry[0]]
                kept.append(('Metal2', 'rect', (geometry[1] + x1, geometry[2] + y1, geometry[1] + x2, geometry[2] + y2)))
                continue
            if layer == 'Metal1' and kind == 'rect' and overlaps(geometry, box):
                continue
            if layer == 'Metal1' and kind == 'path' and overlaps((min(geometry[1], geometry[4]), min(geometry[2], geometry[5]),
                                                                  max(geometry[1], geometry[4]), max(geometry[2], geometry[5])), box):
                continue
            kept.append((layer, kind, geometry))
        if not freed:
            fail(f'{name}: no Via1 of the old wire on {anchor_inst}/{anchor_pin}')
        others_pins = [pin for pin in pins if pin != (anchor_inst, anchor_pin) and pin not in new_pins]
        use = [item for item in others if item.startswith('USE ')]
        held_head = f'- {name}{HELD_SUFFIX} ' + ' '.join(f'( {i} {p} )' for i, p in others_pins)
        held.append(special_text(' + '.join([held_head] + use), kept))
        held_shapes += len(kept)
        branch_head = f'- {name} ' + ' '.join(f'( {i} {p} )' for i, p in [(anchor_inst, anchor_pin)] + new_pins)
        routed.append(' + '.join([branch_head] + use) + ' ;')
        plan.append(f'branch {name}')

    missing = set(touched) - {item.split()[1] for item in plan}
    if missing:
        fail(f'touched nets not in the DEF: {sorted(missing)}')
    out = text[:special.start()] + f'SPECIALNETS {int(special.group(1)) + len(held)} ;\n' + special.group(2)
    out += ''.join(item.rstrip() + '\n' for item in held) + 'END SPECIALNETS\n'
    out += text[special.end():regular.start()]
    out += f'NETS {len(routed)} ;\n' + ''.join('    ' + item.strip() + '\n' for item in routed) + 'END NETS\n'
    out += text[regular.end():]
    open(args.def_out, 'w').write(out)
    open(args.plan, 'w').write('\n'.join(plan) + '\n')
    print(f'held_def: {len(held)} nets held with {held_shapes} shapes; to route: '
          + ', '.join(f'{item.split()[1]} ({item.split()[0]})' for item in plan))


def wiring(args):
    """The routed nets' wires as encoder steps. A branch that lands on its old pin can
    repeat the old wire's via there, and two cuts in one place are a short to the
    checker, so such a via is left out: the old one already joins the branch."""
    text = open(args.def_in).read()
    plan = dict(reversed(line.split()) for line in open(args.plan) if line.strip())
    old_vias = {}
    widths, _ = read_lef(args.lef)
    for name, statement in statements(section(open(args.old_def).read(), 'NETS').group(2)):
        if plan.get(name) == 'branch' and parts(statement)[2]:
            old_vias[name] = {geometry for layer, kind, geometry in shapes(name, parts(statement)[2], widths) if kind == 'via'}
    out, found, dropped = [], set(), 0
    for name, statement in statements(section(text, 'NETS').group(2)):
        if name not in plan:
            continue
        found.add(name)
        wire = parts(statement)[2]
        if wire is None:
            fail(f'{name} has no wiring in the routed DEF')
        out.append(f'net {name} {plan[name]}')
        paths = []
        for step in steps(name, wire):
            if step[0] == 'path':
                paths.append([step])
            else:
                paths[-1].append(step)
        for path in paths:
            if (len(path) == 3 and path[1][0] == 'point' and path[2][0] == 'via'
                    and (path[2][1], path[1][1], path[1][2]) in old_vias.get(name, set())):
                dropped += 1
                continue
            for index, step in enumerate(path):
                if step[0] == 'via' and (step[1], path[index - 1][1], path[index - 1][2]) in old_vias.get(name, set()):
                    fail(f'{name}: a via of the old wire repeated inside a path')
                out.append(' '.join(str(item) for item in step))
    if found != set(plan):
        fail(f'not in the routed DEF: {sorted(set(plan) - found)}')
    open(args.def_out, 'w').write('\n'.join(out) + '\n')
    print(f'held_def: wiring of {len(found)} nets written, {dropped} repeated vias left out')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mode', choices=['scratch', 'wiring'])
    parser.add_argument('--def-in', required=True)
    parser.add_argument('--def-out', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--nets')
    parser.add_argument('--lef')
    parser.add_argument('--old-def', help='the connected DEF, for the old wires of branched nets')
    parser.add_argument('--top-layer', default='Metal3')
    args = parser.parse_args()
    {'scratch': scratch, 'wiring': wiring}[args.mode](args)


if __name__ == '__main__':
    main()
