"""Database sessions for the Python floorplan steps"""

import os
import sys

import odb
from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Session:
    def __init__(self, odb_path):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.readDb(odb_path)
        self.block = self.design.getBlock()
        self.db = self.design.getDb()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.design.evalTclString(f"source {ROOT}/flow/common.tcl")

    def setting(self, name):
        return self.design.evalTclString(f"set ::{name}")

    def number(self, name):
        return float(self.setting(name))

    def numbers(self, name):
        return [float(value) for value in self.setting(name).split()]

    def words(self, name):
        return self.design.evalTclString(f"join ${{::{name}}} \\n").splitlines()

    def dict_setting(self, name):
        words = self.setting(name).split()
        return dict(zip(words[0::2], words[1::2]))

    def to_dbu(self, microns):
        return int(round(microns * self.dbu))

    def to_microns(self, dbu):
        return dbu / self.dbu

    def layer(self, name):
        return self.db.getTech().findLayer(name)

    def write(self, odb_path):
        self.design.writeDb(odb_path)


def fail(message):
    print(f"error: {message}")
    sys.exit(1)
