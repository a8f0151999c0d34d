"""Copy of a netlist with chain 3 cut short and one flop of chain 5 out of shift, for scan_flush to reject."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'scripts'))
import cell_models
import scan_flush


def statement(text, name):
    """Span of one instance statement, found by its instance name as written in the netlist."""
    written = re.escape('\\' + name) + r'\s' if re.search(r'[^\w$]', name) else r'\b' + re.escape(name) + r'\s'
    match = re.search(r'\n\s*\w+\s+' + written + r'[^;]*;', text)
    if not match:
        sys.exit(f'break_scan: no instance {name}')
    return match.start(), match.end()


def connection(text, span, pin):
    match = re.search(r'\.' + pin + r'\(([^()]*)\)', text[span[0]:span[1]])
    if not match:
        sys.exit(f'break_scan: no pin {pin} in {text[span[0]:span[1]][:80]}')
    return span[0] + match.start(1), span[0] + match.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--liberty', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                         'platforms/asap7/lib/NLDM'))
    args = parser.parse_args()

    instances, ports, assigns = scan_flush.read_netlist(args.netlist)
    library = cell_models.read_liberty(cell_models.liberty_files(args.liberty),
                                       {cell for cell, _ in instances.values()})
    netlist = scan_flush.Netlist(instances, ports, assigns, library)
    _, chains, _ = scan_flush.trace_chains(netlist, lambda cell: cell.startswith('SDFH'), lambda flop: '')
    cut = chains[3]['flops']
    held = chains[5]['flops']
    if len(cut) < 100 or len(held) < 100 or chains[3]['problems'] or chains[5]['problems']:
        sys.exit('break_scan: chains 3 and 5 are not whole in this netlist')
    with open(args.netlist) as source:
        text = source.read()

    # Chain 3 skips one stage in its middle, and the flop after it takes its SI from two stages back
    middle = len(cut) // 2
    start, end = connection(text, statement(text, cut[middle - 2]), 'QN')
    skipped = text[start:end]
    start, end = connection(text, statement(text, cut[middle]), 'SI')
    text = text[:start] + skipped + text[end:]

    # Chain 5 has one flop whose scan enable is tied low
    start, end = connection(text, statement(text, held[len(held) // 3]), 'SE')
    text = text[:start] + "1'b0" + text[end:]

    with open(args.out, 'w') as out:
        out.write(text)
    print(f'chain 3: SI of {cut[middle]} now on the QN of {cut[middle - 2]}')
    print(f'chain 5: SE of {held[len(held) // 3]} tied low')


if __name__ == '__main__':
    main()
