# gate-level scan shift and four-state reset simulations
