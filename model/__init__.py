"""Reference model of Geislingen-MCE."""
