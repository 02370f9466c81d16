# Trial: up to 100 rounds against overflow in place of the default 50, without the early end.
set groute_trial_args {-congestion_iterations 100}
