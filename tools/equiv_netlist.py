"""Netlist copy for the equivalence check: outputs taken off the port list, one gate changed on request."""

import argparse
import re
import sys


def remove_output(text, port):
    head_end = text.index(');')
    head, count = re.subn(r'\s*\b%s\b,?' % re.escape(port), '', text[:head_end], count=1)
    if count != 1:
        sys.exit(f'equiv_netlist: no port {port} in the module header')
    head = re.sub(r',(\s*)$', r'\1', head)
    text = head + text[head_end:]

    # The port's nets stay, as a wire
    declaration = r'^(\s*)output(\s+(?:\[[^\]]*\]\s+)?%s\s*;)' % re.escape(port)
    text, count = re.subn(declaration, r'\1wire\2', text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'equiv_netlist: no output declaration of {port}')
    return text


def change_gate(text, change):
    old, new = change.split(':')
    text, count = re.subn(r'^(\s*)%s(\s)' % re.escape(old), r'\g<1>%s\2' % new, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'equiv_netlist: no instance of {old}')
    return text


parser = argparse.ArgumentParser()
parser.add_argument('source')
parser.add_argument('copy')
parser.add_argument('--remove-port', action='append', default=[])
parser.add_argument('--change-gate', metavar='OLD:NEW')
arguments = parser.parse_args()

netlist = open(arguments.source).read()
for port in arguments.remove_port:
    netlist = remove_output(netlist, port)
if arguments.change_gate:
    netlist = change_gate(netlist, arguments.change_gate)
open(arguments.copy, 'w').write(netlist)
