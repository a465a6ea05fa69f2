"""Eggplant-FPD reference model."""
