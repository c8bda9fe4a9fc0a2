import fcntl
import os
import re


class LockHeld(Exception):
    pass


def lock_directory():
    candidates = ["/run/lock", os.environ.get("XDG_RUNTIME_DIR"), "/tmp"]
    for directory in candidates:
        if directory and os.path.isdir(directory) and os.access(directory, os.W_OK | os.X_OK):
            return directory
    raise OSError("no writable directory for the lock file")


def lock_path(name, bridge_address, directory=None):
    part = re.sub(r"[^A-Za-z0-9_.-]", "_", name).strip("_") or "transport"
    mac = bytes(bridge_address).hex()
    return os.path.join(directory or lock_directory(), "otnctl-%s-%s.lock" % (part, mac))


class InstanceLock:
    def __init__(self, name, bridge_address, directory=None):
        self.path = lock_path(name, bridge_address, directory)
        self.descriptor = None

    def acquire(self):
        # the file is left in place, and opened read-only when another user created it,
        # because flock needs no write access and removing it would race a third instance
        try:
            descriptor = os.open(self.path, os.O_RDWR | os.O_CREAT, 0o666)
        except PermissionError:
            descriptor = os.open(self.path, os.O_RDONLY)
        try:
            fcntl.flock(descriptor, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            holder = self._holder(descriptor)
            os.close(descriptor)
            raise LockHeld(self.path, holder)
        try:
            os.fchmod(descriptor, 0o666)
        except OSError:
            pass
        try:
            os.ftruncate(descriptor, 0)
            os.write(descriptor, b"%d\n" % os.getpid())
        except OSError:
            pass
        self.descriptor = descriptor
        return self

    def _holder(self, descriptor):
        try:
            text = os.pread(descriptor, 32, 0).decode("ascii", "replace").strip()
            return int(text) if text.isdigit() else None
        except OSError:
            return None

    def release(self):
        if self.descriptor is not None:
            fcntl.flock(self.descriptor, fcntl.LOCK_UN)
            os.close(self.descriptor)
            self.descriptor = None

    def __enter__(self):
        return self.acquire()

    def __exit__(self, *exc):
        self.release()
        return False
