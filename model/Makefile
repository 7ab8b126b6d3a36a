# ============================================================================
# model/Makefile : Murphi model checks
# ============================================================================

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
LIMIT   ?= 300

include $(wildcard *.mk)
