# ==============================================================================
# case.py  One bench case: settings, symbols and model run
# ==============================================================================

import pollack_cfr_model as model

ACCESS_CYCLES = 28
PIPELINE_ALLOWANCE = 64


class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.registers = model.Registers()
        self.images = None
        self.symbols = []
        self.n_out = 0
        self.result = None
        self.tables = None
        self.preload = None
        self.preload_tables = ()
        self.whole_tables = ()

    def add_symbol(self, n, carrier, modulation, data):
        if n % 4 != carrier % 4:
            raise ValueError("symbol of carrier %d off its slot at n = %d" % (carrier, n))
        self.symbols.append((n, carrier | (modulation << 3) | ((data & 7) << 4)))

    def run(self):
        self.tables = model.Tables(*self.images)
        self.symbols.sort()
        arrivals = [(4 * n, word) for n, word in self.symbols]
        self.result = model.run(self.registers, self.tables, arrivals, self.n_out)
        if self.preload is not None:
            for (name, own), (_, loaded) in zip(self.tables.memories(), self.preload.tables.memories()):
                if name in self.preload_tables:
                    own.rows_read |= loaded.rows_read
        for name, own in self.tables.memories():
            if name in self.whole_tables:
                own.rows_read |= set(range(256))
        self.writes = model.setup_writes(self.registers, self.tables)
        return self.result

    def cycles(self):
        setup = ACCESS_CYCLES * len(self.writes)
        traffic = 4 * (self.n_out + model.DELAY_SAMPLES) + PIPELINE_ALLOWANCE
        return setup, traffic


def rst_table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for row in [header, None] + list(rows):
        if row is None:
            lines.append(rule)
            continue
        lines.append(" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines
