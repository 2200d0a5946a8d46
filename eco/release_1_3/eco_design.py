#!/usr/bin/env python3
# ============================================================================
# eco_design.py    Design description of the patched copy
# ============================================================================

import json
import sys

source, root, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    if path.split('/')[0] in ('rtl', 'tb', 'model', 'tests'):
        return root + '/' + path
    return path


design['files'] = [moved(path) for path in design['files']]
design['model'] = moved(design['model'])
bench = design['bench']
bench['files'] = [moved(path) for path in bench['files']]
bench['data'] = [moved(path) for path in bench['data']]
json.dump(design, open(target, 'w'), indent=2)
open(target, 'a').write('\n')
