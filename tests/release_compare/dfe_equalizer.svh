  // The equalizer holds the coefficient store, whose rules apply at its ports.
  `include "dfe_coef_store.svh"
