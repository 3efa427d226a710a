"""Reference model of dpd_est."""
