#!/usr/bin/env python3
"""Shows that the cases depend on each rule of the arithmetic and the decision.

Every variant below breaks one rule in the model; the cases are rebuilt with it and a variant counts
as caught when some expected record changes. Nothing is written to tests/cases/.
"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import alf_model as m  # noqa: E402
import generate  # noqa: E402

ORIGINAL = {name: getattr(m, name) for name in ("row_sum", "class_cost", "decide", "signed_byte")}
ORIGINAL_EVALUATE_CTU = m.Engine.evaluate_ctu
ORIGINAL_STORED_SLOT = m.Engine.stored_slot


def cross_weight(weight):
    def row_sum(cls, coeffs, i):
        total = sum(cls.R[i][j] * coeffs[j] for j in range(len(coeffs))) + weight * cls.y[i]
        return m.wrap(total, 32)
    return {"row_sum": row_sum}


def no_exponent():
    def class_cost(cls, coeffs):
        return sum(m.wrap(coeffs[i] * m.row_sum(cls, coeffs, i), 40) for i in range(len(coeffs)))
    return {"class_cost": class_cost}


def unsigned_coefficients():
    def signed_byte(byte):
        if byte is None:
            raise m.UnknownValue("coefficient byte never written")
        return byte
    return {"signed_byte": signed_byte}


def decide_variant(off_loses_tie=False, higher_wins_tie=False, rate_shift=16, rel_inverted=False,
                   ignore_masks=False, swap_chroma_rates=False):
    def decide(component, costs, valid, rates, previous):
        comp = {1: 2, 2: 1}.get(component, component) if swap_chroma_rates else component

        def rel_of(same):
            return int(same) if rel_inverted else int(not same)

        best = rates[m.rate_index(comp, m.KIND_OFF, rel_of(previous is None))] << rate_shift
        choice = None
        for k, cost in enumerate(costs):
            if cost is None or not (valid[k] or ignore_masks):
                continue
            rate = rates[m.rate_index(comp, m.candidate_kind(component, k), rel_of(previous == k))]
            total = m.wrap(cost + (rate << rate_shift), 64)
            better = total <= best if (choice is None and off_loses_tie) or (choice is not None and higher_wins_tie) \
                else total < best
            if better:
                best, choice = total, k
        return choice
    return {"decide": decide}


def previous_kept():
    def evaluate_ctu(self, ctu_index, first, last, stats, started):
        kept = list(self.previous)
        record = ORIGINAL_EVALUATE_CTU(self, ctu_index, first, last, stats, started)
        if started and hasattr(self, "kept"):
            # redo the decision with the choice of the picture before
            self.previous = self.kept
            luma, cb, cr = self.last_costs
            table = self.table
            choices = [m.decide(0, luma, table.luma_valid, table.rates, self.previous[0]),
                       m.decide(1, cb, table.chroma_valid, table.rates, self.previous[1]),
                       m.decide(2, cr, table.chroma_valid, table.rates, self.previous[2])]
            self.previous = choices
            record = m.pack_record(ctu_index, self.picture_index, choices, started, last)
        self.kept = list(self.previous)
        del kept
        return record
    return {"Engine.evaluate_ctu": evaluate_ctu}


def stored_ages_reversed():
    def stored_slot(self, age):
        return (self.ns_slot - 7 + age) % m.SLOTS
    return {"Engine.stored_slot": stored_slot}


VARIANTS = [
    ("cross term weighted -2 instead of -256", cross_weight(-2)),
    ("cross term weighted +256", cross_weight(256)),
    ("class exponent ignored", no_exponent()),
    ("coefficients taken as unsigned", unsigned_coefficients()),
    ("off loses a tie", decide_variant(off_loses_tie=True)),
    ("higher candidate wins a tie", decide_variant(higher_wins_tie=True)),
    ("rate added without the 16-bit shift", decide_variant(rate_shift=0)),
    ("rate relation inverted", decide_variant(rel_inverted=True)),
    ("masks ignored", decide_variant(ignore_masks=True)),
    ("Cb and Cr rate terms swapped", decide_variant(swap_chroma_rates=True)),
    ("previous choice kept across a picture start", previous_kept()),
    ("stored ages counted from the oldest slot", stored_ages_reversed()),
]


def apply(patch):
    for name, function in patch.items():
        if name.startswith("Engine."):
            setattr(m.Engine, name.split(".")[1], function)
        else:
            setattr(m, name, function)


def restore():
    for name, function in ORIGINAL.items():
        setattr(m, name, function)
    m.Engine.evaluate_ctu = ORIGINAL_EVALUATE_CTU
    m.Engine.stored_slot = ORIGINAL_STORED_SLOT


def records_of_every_run():
    out = {}
    for run in generate.RUNS:
        try:
            case = run()
            out[case.name] = list(case.records)
        except (AssertionError, m.UnknownValue, ValueError) as error:
            out[run.__name__[4:]] = "build stopped: %s" % str(error).split(":")[0]
    return out


def main():
    reference = records_of_every_run()
    missed = 0
    for label, patch in VARIANTS:
        apply(patch)
        try:
            varied = records_of_every_run()
        finally:
            restore()
        caught = [name for name in reference if varied.get(name) != reference[name]]
        missed += not caught
        print("%-46s %s" % (label, ", ".join(caught) if caught else "NOT CAUGHT"))
    print("%d variants, %d caught, %d missed" % (len(VARIANTS), len(VARIANTS) - missed, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
