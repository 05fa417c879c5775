# ============================================================================
# __init__.py : bit-exact reference model of the neuron engine
# ============================================================================

from model.engine import Engine, ParameterSet, update_neuron, update_poisson

__all__ = ["Engine", "ParameterSet", "update_neuron", "update_poisson"]
