"""Functional reference model of the Koudougou-RF execution cluster."""
