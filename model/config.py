"""Frame configuration registers."""

from dataclasses import dataclass


@dataclass(frozen=True)
class FrameConfig:
    cx: int = 0x800
    cy: int = 0x800
    dist_shift: int = 3
    pos_shift: int = 0
    floor: int = 16
    gap: int = 4
    solid_frac: int = 12
    angle_tol: int = 2
    corner_radius: int = 6
    fall_frac: int = 8

    def registers(self):
        """Return CENTER, SHIFT, FLOOR, GAP and VERIFY as written before a frame."""
        center = (self.cx & 0xFFF) | ((self.cy & 0xFFF) << 16)
        shift = (self.dist_shift & 0x7) | ((self.pos_shift & 0x7) << 4)
        verify = ((self.solid_frac & 0xF)
                  | ((self.angle_tol & 0xF) << 8)
                  | ((self.corner_radius & 0xFF) << 16)
                  | ((self.fall_frac & 0xF) << 28))
        return [center, shift, self.floor & 0xFF, self.gap & 0xFFF, verify]
