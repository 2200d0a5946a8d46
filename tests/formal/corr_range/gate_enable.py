#!/usr/bin/env python3
# ============================================================================
# gate_enable.py    Clock gates turned into flip-flop enables
# ============================================================================

import json
import sys

GATE_CELL = 'sg13g2_slgcp_1'
ENABLED   = {'$dff': '$dffe', '$adff': '$adffe', '$aldff': '$aldffe',
             '$dffsr': '$dffsre', '$sdff': '$sdffe'}


def convert(design):
    count = 0
    for module in design['modules'].values():
        cells = module.get('cells', {})
        gates = [name for name, cell in cells.items() if cell['type'] == GATE_CELL]
        for name in gates:
            gate = cells.pop(name)
            pins = gate['connections']
            if any(bit != '0' for bit in pins['SCE']):
                raise SystemExit('%s: scan enable of %s is not tied low' % (sys.argv[0], name))
            gated = pins['GCLK'][0]

            # The latch of the cell passes the enable of the low phase, which
            # is the value an enable flip-flop samples at the rising edge.
            for cell in cells.values():
                if cell.get('connections', {}).get('CLK') != [gated]:
                    continue
                if cell['type'] not in ENABLED:
                    raise SystemExit('%s: %s on a gated clock' % (sys.argv[0], cell['type']))
                cell['type'] = ENABLED[cell['type']]
                cell['parameters']['EN_POLARITY'] = '1'
                cell['port_directions']['EN'] = 'input'
                cell['connections']['EN'] = pins['GATE']
                cell['connections']['CLK'] = pins['CLK']
                count += 1
    return count


def main():
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    count = convert(design)
    if count == 0:
        raise SystemExit('%s: no flip-flop on a gated clock' % sys.argv[0])
    with open(sys.argv[2], 'w') as handle:
        json.dump(design, handle)
    print('%d flip-flops take the gate enable' % count)


if __name__ == '__main__':
    main()
