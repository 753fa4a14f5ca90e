import re
import sys

top, source, target, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\)\s*;', text, re.S)
if not header:
    sys.exit(f'{source}: no module {top}')

names = [name.strip() for name in header.group(1).split(',')]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f'{source}: {top} has no port {" ".join(missing)}')
kept = ',\n    '.join(name for name in names if name not in ports)
body = text[header.end():]

# the port stays as a wire, so that its drivers still connect
for port in ports:
    body, count = re.subn(r'\boutput\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                          r'wire \1' + port + ';', body, count=1)
    if count != 1:
        sys.exit(f'{source}: no output declaration of {port}')

with open(target, 'w') as output:
    output.write(text[:header.start()] + f'module {top} (\n    {kept});' + body)
