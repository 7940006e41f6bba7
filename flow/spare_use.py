"""Whether a spare cell is taken: an output that drives a load, or an input off the tie-low cells."""


def in_use(inst, tie_master):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getSigType() in ("POWER", "GROUND") or net is None:
            continue
        if iterm.isOutputSignal():
            if len(net.getITerms()) > 1 or len(net.getBTerms()) > 0:
                return True
        elif not all(other.getInst().getMaster().getName() == tie_master
                     for other in net.getITerms() if other.isOutputSignal()):
            return True
    return False
